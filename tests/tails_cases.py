#!/usr/bin/env python3
# ==============================================================================
# tails_cases.py    Emission and row-tail timing after the pace case
# ==============================================================================

import argparse
import sys
from pathlib import Path

import gen_cases as gc
from gen_cases import busy_scene

# Folder of each revision's pace case
PACE_FOLDERS = {
    "base":  "tests/cases",
    "final": "tests/cases_final",
    "metal": "tests/cases_metal",
}


def row_gaps(first, last, cycles):
    """Idle cycles before beat 0 of rows first to last."""
    return {y: {0: [("gap", cycles)]} for y in range(first, last + 1)}


# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------
def add_emission_timing(case):
    """Emissions next to a later frame, and row tails while no beat waits.

    Cycles below count from beat 0 of each scenario's frame A.
    """
    thresholds = (3200, 3100, 3300)
    settings = dict(thr_r=3200, thr_g=3100, thr_b=3300, decay=3, desat=20, phase=2)

    # Emission paced by a later frame, rows leaving early
    # A's rows start 2,000 cycles apart, so its emitted rows 2 to 5 must start
    # at 11,999, 13,998, 15,997 and 17,996. B starts at 14,750 with rows
    # 1,100 apart and never reaches them. The latency bounds leave this
    # unchecked, and the pace check skips A because B follows it.
    case.gap(6000)
    case.config(height=6, **settings)
    case.frame(busy_scene(6, 2, 211, thresholds, blobs=20), row_gaps(1, 5, 976))
    case.gap(3726)
    case.frame(busy_scene(6, 2, 212, thresholds, blobs=20), row_gaps(1, 5, 76))

    # Emission paced by a later frame, rows leaving late
    # B starts at 11,026 with rows 2,400 apart, so its rows 0 to 2 read A's
    # emitted rows 2 to 4 by catch-up and its row 3 comes after A's row 5 is
    # due at 17,996. The gap before A keeps the last B's pace checked.
    case.gap(6000)
    case.config(height=6, **settings)
    case.frame(busy_scene(6, 2, 213, thresholds, blobs=20), row_gaps(1, 5, 976))
    case.gap(2)
    case.frame(busy_scene(6, 2, 214, thresholds, blobs=20), row_gaps(1, 5, 1376))

    # Row tail after a read, in a received row
    # Rows 0 to 5 start 2,000 cycles apart and row 6 follows row 5 at once,
    # so its beat 0 is output row 1's first tail event. Row 6 then stops for
    # 500 cycles, and beat 1,023 of output row 1 must not wait for it. The
    # stop stays below the rows' blanking, because output row 2 waits for
    # row 6 as well and leaves before row 7 shows the stopped interval.
    case.gap(12000)
    case.config(height=10, **settings)
    inserts = row_gaps(1, 5, 976)
    inserts[6] = {1: [("gap", 500)]}
    case.frame(busy_scene(10, 2, 215, thresholds, blobs=20), inserts)

    # Row tail after a read, in an emitted row
    # A's rows start 1,224 cycles apart and B follows at once, its row 1
    # after 200 idle cycles and its row 2 with none. B's beat 0 of row 2
    # reads column 0 of A's emitted row 3 by catch-up, then stops for 20,000
    # cycles, and beat 1,023 of A's emitted row 2 must not wait for it or
    # for row 3's release. Without the idle cycles before B's row 1, A's
    # emitted row 2 would leave below the lower latency bound.
    case.gap(6000)
    case.config(height=5, **settings)
    case.frame(busy_scene(5, 2, 216, thresholds, blobs=20), row_gaps(1, 4, 200))
    inserts = row_gaps(1, 1, 200)
    inserts[2] = {1: [("gap", 20000)]}
    case.frame(busy_scene(5, 2, 217, thresholds, blobs=20), inserts)


# ------------------------------------------------------------------------------
# Case of each revision
# ------------------------------------------------------------------------------
def case_tails(revision):
    """The revision's pace case, which the run read before, then the scenarios."""
    cases = dict(gc.CASES)
    if revision in ("final", "metal"):
        import final_cases
        cases.update(final_cases.FINAL_CASES)
    if revision == "metal":
        import metal_cases
        cases.update(metal_cases.metal_runs(cases))
    case = cases["pace"]()
    case.name = "tails"
    add_emission_timing(case)
    return case


def check_pace_prefix(folder, revision):
    """The tails case's beats in and out begin with the pace case's."""
    pace = gc.ROOT / PACE_FOLDERS[revision] / "pace"
    for name in ("in.hex", "out.hex"):
        pace_lines = (pace / name).read_text(encoding="ascii").splitlines()[1:]
        tails_lines = (folder / name).read_text(encoding="ascii").splitlines()[1:]
        if tails_lines[:len(pace_lines)] != pace_lines:
            raise gc.CaseError(f"{folder / name} does not begin with {pace / name}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generates the case of the emission and row-tail timing")
    parser.add_argument("--revision", choices=tuple(PACE_FOLDERS), default="base")
    parser.add_argument("--out", required=True, help="folder of the case folder")
    parser.add_argument("--directions", type=int, help="NUM_DIRECTIONS, by default the top's own")
    arguments = parser.parse_args(argv)

    gc.BANNER = "// generated by tests/tails_cases.py from its scenarios, do not edit\n"
    try:
        directions = arguments.directions or gc.rtl_directions()
        case = case_tails(arguments.revision)
        build = gc.Build(case, directions, arguments.revision).run()

        # The pace case's own checks of this revision still hold
        for function, revision, values in case.checks:
            if revision == arguments.revision:
                function(build, **values)
        folder = Path(arguments.out) / case.name
        count_in, count_out = gc.write_case(build, folder)
        check_pace_prefix(folder, arguments.revision)
    except (gc.CaseError, OSError) as error:
        print(f"tails_cases: {error}", file=sys.stderr)
        return 1
    print(f"{case.name:14s} {count_in:7d} beats in {count_out:7d} beats out   {case.plusargs()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
