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
    "d": "stops of 1 to 48 rx_clk cycles inside rows, at most one a row, frames that end at their height",
    "e": "several stops in the row that forms the pixels, ahead of the beats that form them",
    "f": "a next frame with little or no blanking catches up the emitted rows of a frame that ends at its height",
    "g": "frames that end at their height with no next frame during the emission",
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


def stall_line(name, rx_ps, offset_ps, blank, rows, stops):
    """A frame of rows rows that ends at its height, with stops (row, beat,
    cycles) ahead of the beats named. Each row keeps one line interval, so
    the stops of a row must fit in the row blanking."""
    for row in range(rows):
        assert sum(g for r, _, g in stops if r == row) <= blank
    text = ",".join(f"{r}:{b}:{g}" for r, b, g in stops)
    return line(name, "stall", rx_ps, offset_ps, blank, rows, 0, 0, 0, rows) + " " + text


def stall_edge(row, beat, blank, stops):
    """Index of the rx_clk edge that takes a beat, counted from beat 0 of
    row 0, in a frame with stops."""
    return row * (COLS + blank) + beat + sum(g for r, b, g in stops if r == row and b <= beat)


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


RATES = ((RX_100_PS, "r100"), (PIX_PS, "rpix"))


def case_d():
    """One stop in each of the rows concerned, swept in length and column."""
    runs = {}
    rows, blank = 8, 48

    # Stop lengths, one stop in each of rows 4 to 7 that form output rows 0
    # to 3, the FIFO write of the delayed beat of row 4 epsilon ps after a
    # pix_clk edge
    places = {
        "p1": ((4, 2), (5, 300), (6, 777), (7, 1023)),
        "p2": ((4, 1), (5, 512), (6, 1022), (7, 3)),
        "p3": ((4, 1021), (5, 64), (6, 2), (7, 1000)),
    }
    lengths = (1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 28, 32, 36, 40)
    sweep = []
    for rx_ps, rate in RATES:
        for tag, place in places.items():
            for g in lengths:
                stops = [(r, b, g) for r, b in place]
                r, b = place[0]
                for epsilon in (0, 1, 100, 3000):
                    offset = offset_for(stall_edge(r, b, blank, stops), epsilon, rx_ps)
                    sweep.append(stall_line(f"d_len_{rate}_{tag}_g{g}_e{epsilon}", rx_ps, offset, blank, rows, stops))
    runs["d_len"] = sweep

    # Stops in several rows concerned: the pixel's own row r and the row
    # r+4 that forms it, before the same beat, two beats apart or the own
    # row's stop later, and stops in rows r+1 to r+3 alone
    patterns = {
        "same": lambda g: [(0, 300, g), (4, 300, g)],
        "apart": lambda g: [(1, 298, g), (5, 300, g)],
        "ownlater": lambda g: [(2, 700, g), (6, 400, g)],
        "middle": lambda g: [(1, 500, g), (2, 501, g), (3, 502, g)],
        "all": lambda g: [(0, 10, g), (1, 600, g), (2, 20, g), (3, 900, g), (4, 12, g), (5, 5, g), (6, 30, g),
                          (7, 1023, g)],
    }
    several = []
    for rx_ps, rate in RATES:
        for tag, pattern in patterns.items():
            for g in (1, 4, 16, 40):
                stops = pattern(g)
                r, b, _ = stops[-1]
                for epsilon in (0, 1, 2000):
                    offset = offset_for(stall_edge(r, b, blank, stops), epsilon, rx_ps)
                    several.append(stall_line(f"d_rows_{rate}_{tag}_g{g}_e{epsilon}", rx_ps, offset, blank, rows,
                                              stops))
    runs["d_rows"] = several

    # The last row of a short frame, which also forms output row 0, so a
    # long stop there can end the frame after the pace has run out
    last = []
    for rx_ps, rate in RATES:
        for g in (1, 8, 24, 40, 48):
            for beat in (3, 1000, 1023):
                stops = [(4, beat, g)]
                for epsilon in (0, 1, 1500, 5000):
                    offset = offset_for(stall_edge(4, beat, blank, stops), epsilon, rx_ps)
                    last.append(stall_line(f"d_last_{rate}_b{beat}_g{g}_e{epsilon}", rx_ps, offset, blank, 5, stops))
    runs["d_last"] = last
    return runs


def case_e():
    """Two or more stops in row r+4 ahead of beat c+2. Two stops of g keep
    the margin of a row without stops, three or more add more delay than
    2S covers."""
    rows, blank = 8, 48
    sweep = []
    for rx_ps, rate in RATES:
        for count, g in ((2, 1), (2, 2), (2, 8), (2, 24), (3, 1), (3, 8), (8, 1)):
            stops = [(4, 100 + 100 * i, g) for i in range(count)]
            r, b, _ = stops[-1]
            for epsilon in (0, 1, 100):
                offset = offset_for(stall_edge(r, b, blank, stops), epsilon, rx_ps)
                sweep.append(stall_line(f"e_{rate}_n{count}_g{g}_e{epsilon}", rx_ps, offset, blank, rows, stops))
    return {"e_stops": sweep}


def catchup_edge(rows, blank, gap, next_blank, row, beat):
    """Index of the rx_clk edge that takes a beat of the next frame,
    counted from beat 0 of row 0 of the first frame."""
    return (rows - 1) * (COLS + blank) + COLS + gap + row * (COLS + next_blank) + beat


def case_f():
    """Frame A of height H ends, frame B of the same height follows gap
    cycles after A's last beat with next_blank cycles of row blanking."""
    runs = {}
    rows = 5
    grid = []
    for rx_ps, rate in RATES:
        for blank in (16, 36, 125, 300, 1100):
            for gap in (0, 1, 4, 16, 64, 200):
                for next_blank in (0, 2, 16):
                    # The FIFO write of beat 2 of B's row j epsilon ps after
                    # a pix_clk edge, for j from 0 to 2
                    for j, epsilon in ((0, 0), (1, 1), (2, 2500)):
                        index = catchup_edge(rows, blank, gap, next_blank, j, 2)
                        offset = offset_for(index, epsilon, rx_ps)
                        grid.append(line(f"f_grid_{rate}_b{blank}_g{gap}_n{next_blank}_j{j}_e{epsilon}", "catchup",
                                         rx_ps, offset, blank, rows, next_blank, 0, gap, rows))
    runs["f_grid"] = grid

    # Taller frames, and B's row 3 as late as the emission allows
    tall = []
    for rx_ps, rate in RATES:
        for blank, gap, next_blank in ((36, 0, 0), (125, 8, 0), (300, 40, 4), (1100, 500, 0), (16, 40, 0)):
            for epsilon in (0, 1, 3000):
                index = catchup_edge(7, blank, gap, next_blank, 3, 500)
                tall.append(line(f"f_tall_{rate}_b{blank}_g{gap}_n{next_blank}_e{epsilon}", "catchup", rx_ps,
                                 offset_for(index, epsilon, rx_ps), blank, 7, next_blank, 0, gap, 7))
    runs["f_tall"] = tall

    # A next frame that follows during the emission but too late to catch
    # up some or all of its rows, with the first frame's last two measured
    # intervals both rounded down (section 4.2), so its rows leave earliest
    place = []
    blank = 65
    index = (rows - 3) * (COLS + blank)
    for gap in (40, 70, 200):
        for next_blank in (0, 16, 65):
            for epsilon in (1, 5, 10):
                place.append(line(f"f_place_r100_b{blank}_g{gap}_n{next_blank}_e{epsilon}", "catchup", RX_100_PS,
                                  offset_for(index, epsilon, RX_100_PS), blank, rows, next_blank, 0, gap, rows))
    for gap in (20, 40):
        for next_blank in (0, 16):
            place.append(line(f"f_place_rpix_b16_g{gap}_n{next_blank}", "catchup", PIX_PS, 5, 16, rows, next_blank,
                              0, gap, rows))
    runs["f_place"] = place
    return runs


def case_g():
    """Frames that end at their height, no next frame during the emission.
    With 25, 54 or 65 cycles of blanking at 100 MHz the fraction of T lies
    just below one half, and the first beat of row H-3 written 1 to 10 ps
    after a pix_clk edge makes the last two measured intervals both round
    down, so that the pace is one cycle below them: the earliest emission."""
    runs = {}
    grid = []
    for rows in (4, 5, 8):
        for blank in (0, 16, 25, 27, 36, 54, 65, 85, 125):
            for k in range(16):
                offset = k * PIX_PS // 16 + 11
                grid.append(line(f"g_grid_r100_h{rows}_b{blank}_o{offset}", "height", RX_100_PS, offset, blank, rows,
                                 0, 0, 0, rows))
        for blank in (0, 16, 64):
            for k in range(4):
                offset = k * PIX_PS // 4 + 3
                grid.append(line(f"g_grid_rpix_h{rows}_b{blank}_o{offset}", "height", PIX_PS, offset, blank, rows,
                                 0, 0, 0, rows))
    runs["g_grid"] = grid

    fine = []
    for rows in (5, 8):
        for blank in (25, 54, 65):
            index = (rows - 3) * (COLS + blank)
            for epsilon in (1, 3, 5, 8, 10, 12, 20, 60):
                fine.append(line(f"g_fine_h{rows}_b{blank}_e{epsilon}", "height", RX_100_PS,
                                 offset_for(index, epsilon, RX_100_PS), blank, rows, 0, 0, 0, rows))
    runs["g_fine"] = fine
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

    # A stop of 4 cycles ahead of beat 2 of row 4, whose pixel leaves
    # 4P - 1 = 4.1 cycles above the bound when S is taken without the stop,
    # the caught-up row that meets the arrival of the next frame's row
    # exactly, caught-up rows that the lower bound would refuse, and the
    # earliest emitted row, 5.997 cycles ahead of its place. In f_late the
    # next frame comes too late to catch up the first emitted rows.
    stops = [(4, 2, 4)]
    d = stall_line("d_worst", RX_100_PS, offset_for(stall_edge(4, 2, 48, stops), 0, RX_100_PS), 48, 8, stops)
    f = line("f_worst", "catchup", RX_100_PS, offset_for(catchup_edge(5, 16, 0, 0, 0, 2), 0, RX_100_PS), 16, 5,
             0, 0, 0, 5)
    lower = line("f_lower", "catchup", RX_100_PS, offset_for(catchup_edge(5, 1100, 0, 0, 0, 2), 0, RX_100_PS),
                 1100, 5, 0, 0, 0, 5)
    late = line("f_late", "catchup", RX_100_PS, offset_for(catchup_edge(5, 16, 64, 0, 0, 2), 0, RX_100_PS), 16, 5,
                0, 0, 64, 5)
    g = line("g_worst", "height", RX_100_PS, offset_for(2 * (COLS + 65), 1, RX_100_PS), 65, 5, 0, 0, 0, 5)
    return {"bad": [a, b, c, d, f, lower, late, g]}


def write_scenarios(folder, bad):
    os.makedirs(folder, exist_ok=True)
    runs = {}
    if bad:
        runs.update(bad_scenarios())
    else:
        for part in (case_a(), case_b(), case_c(), case_d(), case_e(), case_f(), case_g()):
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
          "fail_order", "fail_extra", "fail_idle", "gt_row", "gt_col", "general_row", "general_col", "margin_lower", "lower_row", "lower_col",
          "checked_lower", "early_min", "early_max", "early_row", "early_col", "checked_early", "margin_catchup",
          "catchup_row", "catchup_col", "checked_catchup", "caught_rows", "early_t", "first_early_min",
          "first_early_row", "first_early_col", "first_early_t", "checked_first_early", "fail_lower", "fail_early",
          "fail_catchup", "margin_first_beats", "first_beats_row", "first_beats_col"]
FAILS = ["fail_bound", "fail_data", "fail_order", "fail_extra", "fail_idle", "fail_lower", "fail_early",
         "fail_catchup"]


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


STOP_RE = re.compile(r"_g(\d+)_")


def stimulus(lines_by_name, values):
    return lines_by_name.get(values["name"], values["name"])


def derived_early(t_line):
    fraction = t_line - math.floor(t_line)
    return f"limit -8, T {t_line:.4f}, derived above -4(1 + f) = {-4 * (1 + fraction):.4f}"


def frame_rules(case, scenarios, lines_by_name):
    """Summary lines of cases d to g, and the checks that did not run."""
    lines = []
    unchecked = []
    rx_text = lambda v: "100 MHz" if v["rx_ps"] == RX_100_PS else f"{v['rx_ps']} ps"

    worst = max(scenarios, key=lambda v: v["worst_excess"])
    lines.append(f"  largest excess, all pixels: {worst['worst_excess']:.5f} at {worst['name']} row {worst['row']} "
                 f"col {worst['col']} (T {worst['T']:.4f}, S {worst['S']:.4f}, rx_clk {rx_text(worst)})")
    general = min(scenarios, key=lambda v: v["margin_general"])
    lines.append(f"  smallest margin to 4T + 26 + P + 2S, all pixels: {general['margin_general']:.5f} at "
                 f"{general['name']} row {general['general_row']} col {general['general_col']}")
    held = [v for v in scenarios if v["checked_32"] > 0]
    if held:
        v = min(held, key=lambda v: v["margin_32"])
        lines.append(f"  smallest margin to 4T + 32: {v['margin_32']:.5f} at {v['name']} "
                     f"({sum(x['checked_32'] for x in held)} pixels held to it)")

    # Pixels whose rows concerned hold a stop
    if case in "de":
        stopped = [v for v in scenarios if v["worst_excess_stopped"] > -1e8]
        for v in scenarios:
            if v["worst_excess_stopped"] <= -1e8:
                unchecked.append(f"{v['name']}: no pixel with a stop in its rows concerned")
        if stopped:
            v = max(stopped, key=lambda v: v["worst_excess_stopped"])
            lines.append(f"  pixels with a stop in their rows (S > P): largest excess {v['worst_excess_stopped']:.5f} "
                         f"at {v['name']} with S {v['stopped_s']:.4f}")
            v = min(stopped, key=lambda v: v["margin_stopped"])
            lines.append(f"  smallest margin to 4T + 26 + P + 2S with S > P: {v['margin_stopped']:.5f} at {v['name']} "
                         f"row {v['gt_row']} col {v['gt_col']}")
            lines.append(f"    stimulus: {stimulus(lines_by_name, v)}")
            by_length = {}
            for x in stopped:
                m = STOP_RE.search(x["name"])
                if m:
                    by_length.setdefault(int(m.group(1)), []).append(x)
            if by_length:
                lines.append("    by stop length in rx_clk cycles, largest excess / smallest margin: "
                             + ", ".join(f"{g} {max(x['worst_excess_stopped'] for x in group):.2f} / "
                                         f"{min(x['margin_stopped'] for x in group):.3f}"
                                         for g, group in sorted(by_length.items())))
        v = min(scenarios, key=lambda v: v["margin_first_beats"])
        lines.append(f"  with 4T from the rows' first beats, not at the pixel's column (reported only): smallest "
                     f"margin {v['margin_first_beats']:.5f} at {v['name']} row {v['first_beats_row']} "
                     f"col {v['first_beats_col']}")
        lines.append(f"    stimulus: {stimulus(lines_by_name, v)}")
        above = [v for v in scenarios if v["margin_general"] < -TOLERANCE]
        if above:
            v = min(above, key=lambda v: v["margin_general"])
            lines.append(f"  FINDING: {len(above)} of {len(scenarios)} scenarios leave pixels above "
                         f"4T + 26 + P + 2S, at most {-v['margin_general']:.5f} cycles above it, at {v['name']} "
                         f"row {v['general_row']} col {v['general_col']}")
            lines.append(f"    stimulus: {stimulus(lines_by_name, v)}")

    # Rows that the next frame catches up
    if case == "f":
        rows = 4 * len(scenarios)
        caught = sum(bin(v["caught_rows"]).count("1") for v in scenarios)
        lines.append(f"  emitted rows of the first frame caught up by the next: {caught} of {rows}, in "
                     f"{sum(1 for v in scenarios if v['caught_rows'])} of {len(scenarios)} scenarios")
        if caught == 0:
            unchecked.append("no emitted row was caught up")
        for v in scenarios:
            if v["checked_catchup"] == 0:
                unchecked.append(f"{v['name']}: no emitted row held to the arrival of the next frame")
        checked = [v for v in scenarios if v["checked_catchup"] > 0]
        if checked:
            v = min(checked, key=lambda v: v["margin_catchup"])
            row = v["catchup_row"] - (v["rows"] - 4)
            state = "caught up" if v["caught_rows"] >> row & 1 else "not caught up"
            lines.append(f"  smallest margin to the arrival of the next frame's row j (beat c+2, then P + 25): "
                         f"{v['margin_catchup']:.5f} at {v['name']} row {v['catchup_row']} col {v['catchup_col']} "
                         f"({state})")
            lines.append(f"    stimulus: {stimulus(lines_by_name, v)}")

    # Lower bound and the place of the emitted rows
    if case in "defg":
        for v in scenarios:
            if v["checked_lower"] == 0:
                unchecked.append(f"{v['name']}: no pixel held to the lower bound")
            if case in "dg" and v["checked_early"] == 0:
                unchecked.append(f"{v['name']}: no emitted row held to its place")
        lower = [v for v in scenarios if v["checked_lower"] > 0]
        if lower:
            v = min(lower, key=lambda v: v["margin_lower"])
            lines.append(f"  smallest margin to 4T - (T - 1024) - 32: {v['margin_lower']:.5f} at {v['name']} "
                         f"row {v['lower_row']} col {v['lower_col']} ({sum(x['checked_lower'] for x in lower)} "
                         f"pixels held to it)")
        early = [v for v in scenarios if v["checked_early"] > 0]
        if early:
            v = min(early, key=lambda v: v["early_min"])
            lines.append(f"  emitted rows against their place, earliest: {v['early_min']:.5f} cycles at {v['name']} "
                         f"row {v['early_row']} col {v['early_col']} ({derived_early(v['early_t'])})")
            lines.append(f"    stimulus: {stimulus(lines_by_name, v)}")
        first = [v for v in scenarios if v["checked_first_early"] > 0]
        if case == "f" and first:
            v = min(first, key=lambda v: v["first_early_min"])
            lines.append(f"  of these, rows of the first frame that are not caught up: earliest "
                         f"{v['first_early_min']:.5f} cycles at {v['name']} row {v['first_early_row']} col "
                         f"{v['first_early_col']} ({derived_early(v['first_early_t'])}), "
                         f"{sum(x['checked_first_early'] for x in first)} pixels in {len(first)} scenarios")
            lines.append(f"    stimulus: {stimulus(lines_by_name, v)}")
        elif case == "f":
            unchecked.append("no emitted row of a first frame held to its place")
        if early:
            late = max(early, key=lambda v: v["early_max"])
            lines.append(f"  emitted rows against their place, latest: {late['early_max']:.5f} cycles at "
                         f"{late['name']} ({sum(x['checked_early'] for x in early)} pixels held to the early limit)")
    return lines, unchecked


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

    lines_by_name = {}
    for run, _ in runs:
        path = os.path.join(folder, run + ".txt")
        if os.path.exists(path):
            for l in open(path):
                if l.strip():
                    lines_by_name[l.split()[0]] = l.strip()

    lines.append("Directed latency test (scripts/latency_worst_tb.sv)")
    lines.append("")
    for case in sorted(by_case):
        scenarios = by_case[case]
        pixels = sum(v["beats"] for v in scenarios)
        lines.append(f"case {case}: {CASE_TEXT.get(case, case)}")
        lines.append(f"  {len(scenarios)} scenarios, {pixels} egress pixels measured")
        if case not in "abc":
            more, unchecked = frame_rules(case, scenarios, lines_by_name)
            lines.extend(more)
            for u in unchecked:
                failures.append(f"NOT CHECKED {u}")
            lines.append("")
            continue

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
