#!/usr/bin/env python3
# ==============================================================================
# levels_cases.py    Clip levels of a frame's tail against the next frame's
# ==============================================================================

import argparse
import sys
from pathlib import Path

import gen_cases as gc
import hrc_model as hrc
import final_cases
import metal_cases

WIDTH = hrc.WIDTH
BEATS = hrc.BEATS_PER_ROW

# Plusargs of the run that reads the case: the idle run's with test_mode high
ROW_BLANK   = 32
FRAME_BLANK = 320
RX_RATIO    = 10.0 / 7.843

# ------------------------------------------------------------------------------
# Frames A and B
# ------------------------------------------------------------------------------
# Both frames have the same R and B thresholds, and B raises only the G
# threshold, so that A's tail depends on its own G clip level alone.
SETTINGS_A = dict(thr_r=1000, thr_g=1000, thr_b=1000, height=6, decay=1, desat=16, phase=0)
SETTINGS_B = dict(thr_r=1000, thr_g=2000, thr_b=1000, height=6, decay=1, desat=16, phase=1)

# Interval between the row starts of A and of B's first rows, in rx_clk cycles
INTERVAL = 2200

# Pipeline from an ingress beat to the egress of the output beat that it
# forms, in pix_clk cycles (the specification, section 7)
PIPELINE = 28

# Beats of A's last output row that must leave with A's own G level
TAIL_BEATS = range(BEATS - 24, BEATS)

# Fully clipped run at the right edge, after a ramp into the clip levels
RAMP_QUAD = 1960
RUN_QUAD  = 1980


def edge_run_rows(height, phase, thresholds):
    """Dark rows with a ramp of 2 levels a quad into a run of quads at the
    thresholds, which lasts to the right edge."""
    def value(channel, quad):
        threshold = thresholds[channel]
        if quad >= RUN_QUAD:
            return threshold
        level = hrc.LOG[threshold] - 40 + 2 * max(0, quad - RAMP_QUAD)
        return max(0, min(threshold - 1, hrc.exp2q(level)))

    return [[value(gc.channel_of(y, x, phase), x >> 1) for x in range(WIDTH)]
            for y in range(height)]


def placement():
    """Start of B's row 3 after the first beat of A's last row, in rx_clk cycles.

    A's emitted rows are paced at INTERVAL, so its last row would be released
    four intervals after its first beat. B's row 3 follows its row 2 with no
    blanking and arrives whole before that release, so the emission reads
    every column of A's last row as B's beat reaches it. B's row 4 then
    starts at once, and its first event switches the output side to B's
    thresholds while A's last beats are still in the pipeline. The earliest
    start keeps A's last row at or above the lower latency bound of 3T + 992
    cycles, and the latest leaves four cycles of the crossing before the
    release.
    """
    earliest = 3 * INTERVAL + (992 - PIPELINE) / RX_RATIO
    latest = 4 * INTERVAL - 1 - BEATS - 4
    return int(earliest), int(latest)


def add_levels(case):
    rows_a = edge_run_rows(SETTINGS_A["height"], SETTINGS_A["phase"],
                           tuple(SETTINGS_A[name] for name in ("thr_r", "thr_g", "thr_b")))
    rows_b = edge_run_rows(SETTINGS_B["height"], SETTINGS_B["phase"],
                           tuple(SETTINGS_B[name] for name in ("thr_r", "thr_g", "thr_b")))

    # A, with long row blanking
    row_gap = INTERVAL - BEATS - ROW_BLANK
    case.gap(1000)
    case.config(**SETTINGS_A)
    case.mark("levels A")
    case.frame(rows_a, inserts={y: {0: [("gap", row_gap)]} for y in range(1, len(rows_a))})

    # B's packet, then B's row 3 in the middle of its window. Each release
    # of an emitted row takes the pace from the line intervals measured at
    # that time, B's included, so B's rows 1 and 2 keep A's interval and
    # only its later rows follow with no blanking.
    earliest, latest = placement()
    row_3 = (earliest + latest) // 2
    sof = (BEATS - 1) + (ROW_BLANK + 1) + 1 + (FRAME_BLANK + 1)
    case.config(**SETTINGS_B)
    case.gap(row_3 - BEATS - 2 * INTERVAL - sof)
    case.mark("levels B")
    inserts = {1: {0: [("gap", row_gap)]}, 2: {0: [("gap", row_gap)]}}
    inserts.update({y: {0: [("noblank",)]} for y in range(3, len(rows_b))})
    case.frame(rows_b, inserts=inserts)

    case.check(check_placement)
    case.check(check_tail, rows=rows_a)


# ------------------------------------------------------------------------------
# Checks on the built case
# ------------------------------------------------------------------------------
def check_placement(build):
    """B's row 3 starts inside its window, B's first rows keep A's interval,
    and its rows 2, 3 and 4 follow each other at once."""
    frame_a, _ = build.frame_output("levels A")
    frame_b, _ = build.frame_output("levels B")
    starts_a = [build.edges[row[0]] for row in frame_a.rows]
    starts_b = [build.edges[row[0]] for row in frame_b.rows]
    row_3 = starts_b[3] - starts_a[-1]
    earliest, latest = placement()
    if not earliest + 100 <= row_3 <= latest - 100:
        raise gc.CaseError(f"B's row 3 starts {row_3} cycles after A's last row, "
                           f"outside {earliest} to {latest} with 100 to spare")
    intervals = [b - a for a, b in zip(starts_a, starts_a[1:])] + [starts_b[2] - starts_b[1],
                                                                    starts_b[1] - starts_b[0]]
    if set(intervals) != {INTERVAL}:
        raise gc.CaseError(f"intervals {intervals} differ from {INTERVAL}")
    if starts_b[3] - starts_b[2] != BEATS or starts_b[4] - starts_b[3] != BEATS:
        raise gc.CaseError("B's rows 2, 3 and 4 do not follow each other at once")


def check_tail(build, rows):
    """Every tail beat of A's last row holds a rebuilt pixel that B's G level
    would change."""
    frame, expected = build.frame_output("levels A")
    cfg = hrc.Config(**SETTINGS_A)
    if hrc.output_beats(hrc.process_frame(rows, cfg, build.directions, revision="final")) != expected:
        raise gc.CaseError("A's expected beats are not those of the final revision")

    # The extrapolation alone takes B's G level, as a select that ignored the
    # frame start would
    clip = hrc.LOG[SETTINGS_B["thr_g"]]
    levels_b = (clip, hrc.LOG[SETTINGS_A["thr_r"]] - clip, hrc.LOG[SETTINGS_A["thr_b"]] - clip)
    extrapolate = hrc.extrapolate_pixel
    hrc.extrapolate_pixel = lambda v, channel, state, gain, levels, desat: \
        extrapolate(v, channel, state, gain, levels_b, desat)
    try:
        swapped = hrc.output_beats(hrc.process_frame(rows, cfg, build.directions, revision="final"))
    finally:
        hrc.extrapolate_pixel = extrapolate

    last = (len(frame.rows) - 1) * BEATS
    same = [b for b in TAIL_BEATS if swapped[last + b] == expected[last + b]]
    if same:
        raise gc.CaseError(f"beats {same} of A's last row do not depend on its G level")
    for b in TAIL_BEATS:
        values = hrc.unpack_pixels(expected[last + b].tdata)
        if expected[last + b].tuser >> 1 != 0xF or max(values) >= 4095:
            raise gc.CaseError(f"beat {b} of A's last row is not rebuilt below 4095")


# ------------------------------------------------------------------------------
# Case of each revision
# ------------------------------------------------------------------------------
def case_levels(revision):
    """The revision's idle case, which the run read before, then A and B."""
    cases = dict(gc.CASES)
    cases.update(final_cases.FINAL_CASES)
    if revision == "metal":
        cases.update(metal_cases.metal_runs(cases))
    case = cases["idle"]()
    if (case.row_blank, case.frame_blank) != (ROW_BLANK, FRAME_BLANK):
        raise gc.CaseError("the idle case's blanking differs from the run's")
    case.name = "levels"
    case.extra = ["+test_mode"]
    add_levels(case)
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generates the case of the frame clip levels")
    parser.add_argument("--revision", choices=("final", "metal"), required=True)
    parser.add_argument("--out", required=True, help="folder of the case folder")
    parser.add_argument("--directions", type=int, help="NUM_DIRECTIONS, by default the top's own")
    arguments = parser.parse_args(argv)

    gc.BANNER = "// generated by tests/levels_cases.py from its scenario, do not edit\n"
    try:
        directions = arguments.directions or gc.rtl_directions()
        case = case_levels(arguments.revision)
        build = gc.Build(case, directions, arguments.revision).run()
        for function, _, values in case.checks:
            if function in (check_placement, check_tail):
                function(build, **values)
        count_in, count_out = gc.write_case(build, Path(arguments.out) / case.name)
    except (gc.CaseError, OSError) as error:
        print(f"levels_cases: {error}", file=sys.stderr)
        return 1
    print(f"{case.name:14s} {count_in:7d} beats in {count_out:7d} beats out   {case.plusargs()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
