#!/usr/bin/env python3
# ==============================================================================
# latency_bound_case.py    Long row blanking before a frame without
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "tests"), str(ROOT / "model")]

import gen_cases as gc  # noqa: E402

REVISIONS = ("base", "final")
BLANKING = (8, 16, 20, 24, 32, 64, 200, 500, 1000, 2000)

HEIGHT = 8
THRESHOLDS = (3200, 3100, 3300)
SETTINGS = dict(thr_r=3200, thr_g=3100, thr_b=3300, height=HEIGHT, decay=3, desat=20, phase=1)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Frame A has the row blanking before each of its rows 1 to 7, and frame B
# follows its last beat at once, with none. Both take the same scenes for
# every blanking, so that only the timing differs between the runs.
def case_of(blanking):
    case = gc.Case(f"blank_{blanking}", row_blank=0, frame_blank=0, rx_ns=None)
    case.config(**SETTINGS)
    gaps = {y: {0: [("gap", blanking)]} for y in range(1, HEIGHT)}
    case.frame(gc.busy_scene(HEIGHT, SETTINGS["phase"], 1600, THRESHOLDS, blobs=20), gaps)
    case.frame(gc.busy_scene(HEIGHT, SETTINGS["phase"], 1601, THRESHOLDS, blobs=20))
    return case


def write_cases(folder, blankings):
    directions = gc.rtl_directions()
    for blanking in blankings:
        builds = {}
        for revision in REVISIONS:
            case = case_of(blanking)
            builds[revision] = gc.Build(case, directions, revision).run()
            count_in, count_out = gc.write_case(builds[revision], folder / revision / case.name)
            print(f"{revision:6s} {case.name:11s} {count_in:6d} beats in {count_out:6d} beats out   "
                  f"{case.plusargs()}")

        # The final run must check its own expectations, not the base's
        if builds["final"].expected() == builds["base"].expected():
            raise gc.CaseError(f"blank_{blanking}: no fully clipped quad tells the revisions apart")

    for revision in REVISIONS:
        runs = [case_of(blanking).plusargs() + "\n" for blanking in blankings]
        (folder / revision / "runs.txt").write_text("".join(runs))


# ------------------------------------------------------------------------------
# Bench logs
# ------------------------------------------------------------------------------

END_LINE   = re.compile(r"^BENCH (PASS|FAIL)")
SENT_LINE  = re.compile(r"^INFO (\d+) beats sent, (\d+) errors, end at ")
WORST_LINE = re.compile(r"^INFO worst latency (-?[\d.]+) cycles beyond 4T at frame \d+ row \d+ "
                        r"beat \d+, T [\d.]+, over (\d+) beats$")
FAILED_LINE = re.compile(r"^FAILED ([^:]+)(?:: (\d+)(?: \w+)?)?$")
EARLY_LINE = re.compile(r"^ERROR monitor @[\d.]+ ns: frame (\d+) row (\d+) beat (\d+): "
                        r"latency ([\d.]+) cycles below 3T\+992 with T ([\d.]+)$")

LOWER_FAILED = "latency below the bound"
UPPER_FAILED = "latency above the bound"


class LogError(Exception):
    pass


def read_log(path, status):
    """Figures of one bench run. Anything short of a whole log is refused."""
    if status is None:
        raise LogError("no exit status")
    if status == 124:
        raise LogError("timed out")
    if status != 0:
        raise LogError(f"exit status {status}")
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]

    # The simulator's own report follows the bench's last line
    while lines and lines[-1].startswith("- "):
        lines.pop()
    if not lines or not END_LINE.match(lines[-1]):
        raise LogError("no BENCH PASS or BENCH FAIL as the last line")

    sent = [m for m in map(SENT_LINE.match, lines) if m]
    worst = [m for m in map(WORST_LINE.match, lines) if m]
    if len(sent) != 1 or len(worst) != 1:
        raise LogError("no single line of beats sent and of the worst latency")

    failed = {}
    for line in lines:
        if line.startswith("FAILED "):
            found = FAILED_LINE.match(line)
            if not found:
                raise LogError(f"unreadable line: {line}")
            failed[found.group(1)] = int(found.group(2)) if found.group(2) else 1

    verdict = END_LINE.match(lines[-1]).group(1)
    if verdict == "PASS" and (failed or int(sent[0].group(2))):
        raise LogError("BENCH PASS with failures")
    if verdict == "FAIL" and not failed:
        raise LogError("BENCH FAIL with no failure named")

    figures = dict(verdict=verdict, beats=int(worst[0].group(2)), excess=float(worst[0].group(1)),
                   lower=failed.pop(LOWER_FAILED, 0), upper=failed.pop(UPPER_FAILED, 0),
                   other=failed, first=None)

    # The monitor prints its first twelve errors only
    if figures["lower"]:
        early = [m for m in map(EARLY_LINE.match, lines) if m]
        if not early:
            raise LogError("lower-bound failures counted, none printed")
        frame, row, beat, latency, interval = early[0].groups()
        bound = 3.0 * float(interval) + 992.0
        figures["first"] = dict(frame=int(frame), row=int(row), beat=int(beat),
                                latency=float(latency), bound=bound, margin=float(latency) - bound)
    return figures


def summarize(folder, output):
    logs = sorted(folder.glob("*/blank_*.log"),
                  key=lambda p: (REVISIONS.index(p.parent.name) if p.parent.name in REVISIONS else 9,
                                 int(p.stem.split("_")[1])))
    if not logs:
        print(f"no bench logs under {folder}", file=sys.stderr)
        return 1

    header = ("revision", "blanking", "beats", "lower fails", "first (frame/row/beat)", "latency",
              "bound", "margin", "upper fails", "worst excess", "bench", "other failures")
    rows = []
    unread = 0
    for path in logs:
        status_file = path.with_suffix(".status")
        status = int(status_file.read_text().strip()) if status_file.exists() else None
        blanking = path.stem.split("_")[1]
        try:
            figures = read_log(path, status)
        except (LogError, OSError, ValueError) as error:
            unread += 1
            rows.append((path.parent.name, blanking) + ("-",) * 9 + (f"NOT READ: {error}",))
            continue
        first = figures["first"]
        where = f"{first['frame']}/{first['row']}/{first['beat']}" if first else "-"
        rows.append((path.parent.name, blanking, str(figures["beats"]), str(figures["lower"]), where,
                     f"{first['latency']:.1f}" if first else "-",
                     f"{first['bound']:.1f}" if first else "-",
                     f"{first['margin']:.1f}" if first else "-",
                     str(figures["upper"]), f"{figures['excess']:.2f}",
                     f"BENCH {figures['verdict']}",
                     ", ".join(f"{name}: {count}" for name, count in figures["other"].items()) or "-"))

    widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header, tuple("-" * w for w in widths)] + rows]
    text.append(f"{len(rows) - unread} runs read, {unread} not read")
    output.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if unread else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Latency-bound cases and their bench summary")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the case folders")
    cases.add_argument("folder", help="output folder, outside tests/")
    cases.add_argument("--blanking", type=int, nargs="+", default=BLANKING,
                       help="row blanking of frame A, in rx_clk cycles")
    summary = commands.add_parser("summary", help="table of the bench logs")
    summary.add_argument("folder", help="folder of REVISION/blank_N.log and .status")
    summary.add_argument("--out", required=True, help="table file")
    arguments = parser.parse_args(argv)

    if arguments.command == "summary":
        return summarize(Path(arguments.folder), Path(arguments.out))

    folder = Path(arguments.folder).resolve()
    if folder.is_relative_to(ROOT / "tests"):
        parser.error("the committed cases lie under tests/, so write these elsewhere")
    try:
        write_cases(folder, arguments.blanking)
    except (gc.CaseError, OSError) as error:
        print(f"latency_bound_case: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
