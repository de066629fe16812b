#!/usr/bin/env python3
# ==============================================================================
# latency_worst.py    Sweeps and summary of the directed latency test
# ==============================================================================
"""Scenario files and summary of the directed latency test."""

import argparse
import math
import os
import re
import sys

PIX_PS = 7843
RX_100_PS = 10000
COLS = 1024

# The derived worst cases with the terms of section 7 unrounded: P = 10.0 /
# 7.843 = 1.27502 cycles at 100 MHz, so 29.825 is 26 + 3P = 29.82507 and
# 29.275 is 28 + P = 29.27502
P_100 = RX_100_PS / PIX_PS
DERIVED = {"a": 26 + 3 * P_100, "b": 29.0, "c": 28 + P_100}
CASE_TEXT = {
    "a": "rx_clk 100 MHz, row cut by rx_rst_n that clears beats from the crossing FIFO",
    "b": "rx_clk at the pix_clk period, no row blanking, rx_rst_n after the input stops",
    "c": "rx_clk 100 MHz, start of frame at beat 0 after the pace has run out",
}
CHUNK = 400
TOLERANCE = 1e-4


# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------

def offset_for(edge_index, epsilon_ps, rx_ps):
    """Offset of beat 0 of row 0 that puts the FIFO write of the beat taken at
    rx_clk edge edge_index (counted from that beat) epsilon_ps after a
    pix_clk rising edge. The write comes one rx_clk period after the beat is
    taken."""
    return (epsilon_ps - (edge_index + 1) * rx_ps) % PIX_PS


def line(name, mode, rx_ps, offset_ps, blank, rows, cut, reset_ps, gap, height):
    assert 0 <= offset_ps < PIX_PS
    return f"{name} {mode} {rx_ps} {offset_ps} {blank} {rows} {cut} {reset_ps} {gap} {height}"


def case_a():
    """100 MHz, cut row 5 of a frame of height 8, reset while the row comes."""
    rows, height = 5, 8
    runs = {}

    # Grid: 16 phases of rx_clk, cut points over the row, reset times over one
    # rx_clk period after the last beat taken
    grid = []
    cuts = [3, 4, 5, 64, 257, 512, 777, 1001, 1021, 1022, 1023]
    for k in range(16):
        offset = k * PIX_PS // 16
        for cut in cuts:
            for d in range(500, 10000, 1000):
                grid.append(line(f"a_grid_o{offset}_c{cut}_d{d}", "reset", RX_100_PS, offset, 16, rows,
                                 cut, d, 0, height))
    runs["a_grid"] = grid

    # Other row blanking: no blanking, the locked bench's 27 and 36 cycles,
    # and 125 cycles
    blank_runs = []
    for blank in (0, 27, 36, 125):
        for k in range(8):
            offset = k * PIX_PS // 8 + 37
            for cut in (4, 300, 1020):
                for d in (1000, 3000, 5000, 7000, 9000):
                    blank_runs.append(line(f"a_blank{blank}_o{offset}_c{cut}_d{d}", "reset", RX_100_PS, offset,
                                           blank, rows, cut, d, 0, height))
    runs["a_blank"] = blank_runs

    # Near the worst: the FIFO write of beat C-3 or C-4 of the cut row
    # epsilon ps after a pix_clk edge (0: on the edge, a crossing phase of 1),
    # and the reset swept over the rx_clk period
    fine = []
    blank = 16
    for cut in (5, 6, 300, 701, 1022, 1023):
        for back in (3, 4):
            beat = cut - back
            index = rows * (COLS + blank) + beat
            for epsilon in (0, 1, 10, 100):
                offset = offset_for(index, epsilon, RX_100_PS)
                for d in range(250, 10000, 500):
                    fine.append(line(f"a_fine_c{cut}_b{beat}_e{epsilon}_d{d}", "reset", RX_100_PS, offset,
                                     blank, rows, cut, d, 0, height))
    runs["a_fine"] = fine
    return runs


def case_b():
    """rx_clk at the pix_clk period, no blanking, height 8, rows 0 to 4 and
    part of row 5, the input stopped, then rx_rst_n."""
    rows, height, blank = 5, 8, 0
    offsets = [0, 1, 10, 100] + [k * PIX_PS // 12 + 13 for k in range(12)]
    cuts = [3, 4, 100, 512, 1000, 1021, 1022, 1023]
    fractions = [0.1, 0.3, 0.5, 0.7, 0.9, 1.5, 2.5, 3.5, 4.5, 5.5, 6.5, 8.5]
    grid = []
    for offset in offsets:
        for cut in cuts:
            for fraction in fractions:
                d = int(round(fraction * PIX_PS))
                grid.append(line(f"b_o{offset}_c{cut}_d{d}", "stop", PIX_PS, offset, blank, rows, cut, d, 0, height))
    return {"b_grid": grid}


def case_c():
    """100 MHz, start of frame at beat 0 after four complete rows."""
    rows, height = 4, 8
    runs = {}
    grid = []
    for blank in (16, 27, 36, 125):
        for k in range(48):
            offset = k * PIX_PS // 48 + 7
            for gap in (-1, 0, 1):
                grid.append(line(f"c_grid_b{blank}_o{offset}_g{gap}", "sof", RX_100_PS, offset, blank, rows,
                                 0, 0, gap, height))
    runs["c_grid"] = grid

    # Near the worst: the FIFO write of the first beat of row H-1 epsilon ps
    # after a pix_clk edge. With 125 cycles of blanking T = 1465.0006 cycles,
    # so the rows move 5 ps a row against pix_clk.
    fine = []
    for blank, low, high, step in ((125, -30, 30, 1), (16, -400, 400, 10), (27, -500, 500, 20)):
        index = (rows - 1) * (COLS + blank)
        for epsilon in range(low, high + 1, step):
            offset = offset_for(index, epsilon, RX_100_PS)
            fine.append(line(f"c_fine_b{blank}_e{epsilon}_g0", "sof", RX_100_PS, offset, blank, rows, 0, 0, 0,
                             height))
            if blank == 125 and -2 <= epsilon <= 6:
                for gap in (-1, 1):
                    fine.append(line(f"c_fine_b{blank}_e{epsilon}_g{gap}", "sof", RX_100_PS, offset, blank, rows,
                                     0, 0, gap, height))
    # Eight rows, height 12
    index = 7 * (COLS + 125)
    for epsilon in range(-2, 7):
        fine.append(line(f"c_fine_h8_b125_e{epsilon}_g0", "sof", RX_100_PS, offset_for(index, epsilon, RX_100_PS),
                         125, 8, 0, 0, 0, 12))
    runs["c_fine"] = fine
    return runs


def bad_scenarios():
    """The worst point of each case found by the sweep's analysis, for the
    bad cases: each must fail once the bound is lowered by one cycle."""
    rows, blank = 5, 16
    cut, beat = 300, 297
    a = line("a_worst", "reset", RX_100_PS, offset_for(rows * (COLS + blank) + beat, 1, RX_100_PS), blank, rows,
             cut, 7750, 0, 8)
    b = line("b_worst", "stop", PIX_PS, 1, 0, 5, 512, int(round(0.9 * PIX_PS)), 0, 8)
    c = line("c_worst", "sof", RX_100_PS, offset_for(3 * (COLS + 125), 0, RX_100_PS), 125, 4, 0, 0, 0, 8)
    return {"bad": [a, b, c]}


def write_scenarios(folder, bad):
    os.makedirs(folder, exist_ok=True)
    runs = {}
    if bad:
        runs.update(bad_scenarios())
    else:
        for part in (case_a(), case_b(), case_c()):
            runs.update(part)
    listing = []
    for name, lines in runs.items():
        chunks = [lines[i:i + CHUNK] for i in range(0, len(lines), CHUNK)]
        for number, chunk in enumerate(chunks, 1):
            run = name if len(chunks) == 1 else f"{name}_{number}"
            with open(os.path.join(folder, run + ".txt"), "w") as handle:
                handle.write("\n".join(chunk) + "\n")
            listing.append((run, len(chunk)))
    with open(os.path.join(folder, "runs.txt"), "w") as handle:
        for run, count in listing:
            handle.write(f"{run} {count}\n")
    total = sum(count for _, count in listing)
    print(f"{len(listing)} runs, {total} scenarios in {folder}")


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?"
SCENARIO_RE = re.compile(r"^SCENARIO (\d+) (\S+) (.*)$")
ROW_RE = re.compile(rf"^ROW (\d+) (\S+) row (\d+) worst_excess ({NUMBER}) col (-?\d+)$")
FIELDS = ["mode", "rx_ps", "offset_ps", "blank", "rows", "cut", "reset_ps", "gap", "height", "complete", "first_lost",
          "phase_lost", "lost_pixel", "lost_pixel_excess", "beats", "expected",
          "missing", "worst_excess", "row", "col", "latency", "T", "S", "worst_excess_sp", "sp_row", "sp_col",
          "worst_excess_stopped", "stopped_s", "margin_stopped",
          "phase_forming", "phase_end", "phase_last_row", "intervals", "pace", "first_row_phase_ps",
          "reset_after_pix_edge_ps", "margin_general", "margin_32", "checked_32", "fail_bound", "fail_data",
          "fail_order", "fail_extra", "fail_idle"]
FAILS = ["fail_bound", "fail_data", "fail_order", "fail_extra", "fail_idle"]


def parse_scenario(text):
    words = text.split()
    if len(words) != 2 * len(FIELDS):
        return None
    values = {}
    for i, field in enumerate(FIELDS):
        if words[2 * i] != field:
            return None
        value = words[2 * i + 1]
        if field in ("mode", "intervals", "first_lost", "lost_pixel"):
            values[field] = value
        else:
            try:
                values[field] = float(value) if "." in value else int(value)
            except ValueError:
                return None
    return values


def read_run(logs, run, count):
    """The scenarios of one run, or the reason it cannot be read."""
    log = os.path.join(logs, run + ".log")
    status_file = os.path.join(logs, run + ".status")
    if not os.path.exists(log):
        return None, "no log"
    if not os.path.exists(status_file):
        return None, "no exit status"
    status = open(status_file).read().strip()
    text = open(log, errors="replace").read().splitlines()
    verdicts = [l for l in text if l.startswith("LATWORST VERDICT ")]
    totals = [l for l in text if l.startswith("LATWORST pixels ")]
    scenarios = {}
    rows = {}
    for l in text:
        m = SCENARIO_RE.match(l)
        if m:
            values = parse_scenario(m.group(3))
            if values is None:
                return None, f"scenario line {m.group(1)} garbled"
            values["index"] = int(m.group(1))
            values["name"] = m.group(2)
            scenarios[int(m.group(1))] = values
            continue
        m = ROW_RE.match(l)
        if m:
            rows.setdefault(int(m.group(1)), {})[int(m.group(3))] = (float(m.group(4)), int(m.group(5)))
    if len(verdicts) != 1 or len(totals) != 1:
        return None, "no verdict line (cut or ended early)"
    if sorted(scenarios) != list(range(count)):
        return None, f"{len(scenarios)} scenario lines, {count} scenarios in its file"
    for index, values in scenarios.items():
        values["rows_worst"] = rows.get(index, {})
        if len(values["rows_worst"]) != values["complete"]:
            return None, f"scenario {index}: {len(values['rows_worst'])} row lines, {values['complete']} rows"
    failed = []
    if status != "0":
        failed.append(f"exit status {status}")
    if verdicts[0] != "LATWORST VERDICT PASS":
        failed.append(verdicts[0])
    for index, values in scenarios.items():
        bad = [f"{f} {values[f]}" for f in FAILS if values[f] != 0]
        if values["missing"] != 0:
            bad.append(f"missing {values['missing']}")
        if bad:
            failed.append(f"scenario {index} {values['name']}: " + ", ".join(bad))
    return (list(scenarios.values()), failed), None


def describe(values, row, col, excess):
    rx = values["rx_ps"]
    parts = [f"{excess:.5f} cycles at {values['name']} row {row} col {col}"]
    parts.append(f"T {values['T']:.4f}, rx_clk {rx} ps, row 0 beat 0 taken {values['first_row_phase_ps']} ps "
                 f"after a pix_clk edge, blanking {values['blank']}, H {values['rows']}")
    if values["mode"] in ("reset", "stop"):
        parts.append(f"cut after {values['cut']} beats of row {values['rows']}, rx_rst_n {values['reset_ps']} ps "
                     f"after the edge that took the last beat ({values['reset_ps'] / PIX_PS:.3f} cycles), "
                     f"{values['reset_after_pix_edge_ps']} ps after a pix_clk edge")
        lost = values["first_lost"]
        parts.append(f"{values['complete']} complete rows; first beat lost: "
                     + ("none" if lost.startswith("-1") else
                        f"row {lost.replace(',', ' col ')}, crossing phase {values['phase_lost']:.4f}, "
                        f"it forms row {values['lost_pixel'].replace(',', ' col ')} "
                        f"(excess {values['lost_pixel_excess']:.5f})"))
        if values["phase_forming"] >= 0 and row == values["row"] and col == values["col"]:
            parts.append(f"crossing phase of the beat that forms it {values['phase_forming']:.4f}")
    else:
        parts.append(f"start of frame {values['gap']:+d} rx_clk cycles from one line interval, crossing phase "
                     f"{values['phase_end']:.4f}, row H-1 first beat {values['phase_last_row']:.4f}, "
                     f"measured intervals {values['intervals']} (last two, then to the start of frame), "
                     f"Tp {values['pace']}")
    return "; ".join(parts)


def summary(logs, folder, out):
    runs = []
    for l in open(os.path.join(folder, "runs.txt")):
        if l.strip():
            name, count = l.split()
            runs.append((name, int(count)))

    lines = []
    status = 0
    unread = []
    failures = []
    by_case = {}
    for run, count in runs:
        result, reason = read_run(logs, run, count)
        if result is None:
            unread.append(f"{run}: NOT READ, {reason}")
            status = 1
            continue
        scenarios, failed = result
        for f in failed:
            failures.append(f"{run}: {f}")
        # The case of a scenario is the letter ahead of the first "_" of its name
        for values in scenarios:
            case = values["name"].split("_")[0]
            by_case.setdefault(case, []).append(values)

    lines.append("Directed latency test of the two derived worst cases (scripts/latency_worst_tb.sv)")
    lines.append("")
    for case in sorted(by_case):
        scenarios = by_case[case]
        pixels = sum(v["beats"] for v in scenarios)
        lines.append(f"case {case}: {CASE_TEXT.get(case, case)}")
        lines.append(f"  {len(scenarios)} scenarios, {pixels} egress pixels measured")

        # Largest excess over all pixels, over the pixels whose rows arrive
        # one beat per rx_clk cycle up to the end (S = P), and on the rows
        # that the case concerns
        worst = max(scenarios, key=lambda v: v["worst_excess"])
        lines.append("  largest excess, all pixels: " + describe(worst, worst["row"], worst["col"],
                                                                   worst["worst_excess"]) + f", S {worst['S']:.4f}")
        worst_sp = max(scenarios, key=lambda v: v["worst_excess_sp"])
        lines.append("  largest excess, pixels with S = P: " + describe(worst_sp, worst_sp["sp_row"],
                                                                         worst_sp["sp_col"],
                                                                         worst_sp["worst_excess_sp"]))
        concern = []
        received = []
        for v in scenarios:
            h = v["complete"]
            for r, (excess, col) in v["rows_worst"].items():
                if case in "ab" and r == h - 4:
                    concern.append((excess, v, r, col))
                elif case == "c" and r >= h - 3:
                    concern.append((excess, v, r, col))
                if r < h - 4:
                    received.append((excess, v, r, col))
        if concern:
            excess, v, r, col = max(concern, key=lambda x: x[0])
            what = "row H-4 (the emission after rx_rst_n), any S" if case in "ab" else "rows H-3 to H-1 (emitted)"
            lines.append(f"  largest excess on {what}: " + describe(v, r, col, excess))
        if received:
            excess, v, r, col = max(received, key=lambda x: x[0])
            lines.append(f"  largest excess on received rows 0 to H-5: {excess:.5f} at {v['name']} row {r} col {col}")
        # The same without a beat or start of frame whose FIFO write falls on
        # a pix_clk edge (a crossing phase of exactly 1)
        if case in "ab":
            off_edge = [(v["lost_pixel_excess"], v) for v in scenarios
                        if 0 <= v["phase_lost"] < 0.99995 and v["lost_pixel_excess"] > -1e8]
            if off_edge:
                excess, v = max(off_edge, key=lambda x: x[0])
                lines.append(f"  largest excess of the pixel that the first lost beat forms, that beat off a pix_clk "
                             f"edge: {excess:.5f} at {v['name']} row {v['lost_pixel'].replace(',', ' col ')}, "
                             f"crossing phase {v['phase_lost']:.4f}")
        else:
            off_edge = [x for x in concern if x[1]["phase_end"] < 0.99995 and x[1]["phase_last_row"] < 0.99995]
            if off_edge:
                excess, v, r, col = max(off_edge, key=lambda x: x[0])
                lines.append(f"  largest excess on rows H-3 to H-1 with the first beat of row H-1 and the start of "
                             f"frame off a pix_clk edge: {excess:.5f} at {v['name']} row {r} col {col}, crossing phases "
                             f"{v['phase_last_row']:.4f} and {v['phase_end']:.4f}")
        stopped = [v for v in scenarios if v["worst_excess_stopped"] > -1e8]
        if stopped:
            v = max(stopped, key=lambda v: v["worst_excess_stopped"])
            lines.append(f"  pixels formed after the input stopped more than P before rx_rst_n (S taken as that gap): "
                         f"largest excess {v['worst_excess_stopped']:.5f} at {v['name']} with S {v['stopped_s']:.4f}, "
                         f"smallest margin {min(x['margin_stopped'] for x in stopped):.4f}")
            by_gap = {}
            for x in stopped:
                by_gap.setdefault(x["reset_ps"], []).append(x["worst_excess_stopped"])
            lines.append("    largest excess by time from the last beat to rx_rst_n: "
                         + ", ".join(f"{gap / PIX_PS:.1f} cycles {max(values):.2f}"
                                     for gap, values in sorted(by_gap.items())))
        margin_general = min(v["margin_general"] for v in scenarios)
        checked = [v for v in scenarios if v["checked_32"] > 0]
        lines.append(f"  smallest margin to 4T + 26 + P + 2S: {margin_general:.4f} cycles")
        if checked:
            lines.append(f"  smallest margin to 4T + 32: {min(v['margin_32'] for v in checked):.4f} cycles "
                         f"({sum(v['checked_32'] for v in checked)} pixels held to it)")

        # Against the derived figure
        derived = DERIVED.get(case)
        if derived is not None:
            measured = worst_sp["worst_excess_sp"] if case in "ab" else max(x[0] for x in concern)
            lines.append(f"  derived worst {derived:.5f} ({derived:.3f}), measured {measured:.5f}, "
                         f"{derived - measured:.5f} below it" if measured <= derived + TOLERANCE else
                         f"  FINDING: measured {measured:.5f} exceeds the derived worst {derived:.5f} "
                         f"by {measured - derived:.5f}")
            if measured > derived + TOLERANCE:
                status = 1
            if case == "c":
                # With an integer number of rx_clk cycles per row, T = n + f.
                # Tp = n needs the last two measured intervals to differ, which
                # puts the start of frame's crossing phase at most 1 - f, and
                # the pacing error of row H-3 at 1 - f: 29.275 - 2f at best.
                v = max(concern, key=lambda x: x[0])[1]
                t_line = (COLS + v["blank"]) * v["rx_ps"] / PIX_PS
                f = t_line - math.floor(t_line)
                lines.append(f"  at its line time T = {t_line:.5f} (fraction f = {f:.5f}) the bound reachable with "
                             f"integer beat times is 29.275 - 2f = {29.275 - 2 * f:.4f}")
        lines.append("")

    if unread:
        lines.append("logs not read:")
        lines.extend("  " + u for u in unread)
        status = 1
    if failures:
        lines.append("failures:")
        lines.extend("  " + f for f in failures[:50])
        status = 1
    if not by_case:
        lines.append("no case read")
        status = 1
    lines.append("RESULT " + ("PASS" if status == 0 else "FAIL"))
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("scenarios")
    p.add_argument("folder")
    p.add_argument("--bad", action="store_true")
    p = sub.add_parser("summary")
    p.add_argument("logs")
    p.add_argument("--scenarios", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "scenarios":
        write_scenarios(args.folder, args.bad)
        return 0
    return summary(args.logs, args.scenarios, args.out)


if __name__ == "__main__":
    sys.exit(main())
