#!/usr/bin/env python3
# ==============================================================================
# power_table.py    Power of a sign-off run by group and unit
# ==============================================================================
"""Tables of a sign-off power check: by group, by unit and by share.

Reads report.json and power/instances.tsv of one sign-off output folder and
prints reStructuredText tables. With a second folder it prints both, side
by side, with the change.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("power", "internal_power", "switching_power", "leakage_power",
          "clock_power", "sequential_power", "combinational_power", "macro_power")

FLOP = re.compile(r"sg13g2_s?dfrbp")
GATE = re.compile(r"sg13g2_s?lgcp")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tiehi|tielo)")


class PowerError(Exception):
    pass


def read_run(folder):
    folder = Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            raise PowerError(f"{path} is missing")
    figures = json.loads(report.read_text())["figures"]
    missing = [name for name in GROUPS if f"{name}_mw" not in figures]
    if missing:
        raise PowerError(f"{report} has no figure {', '.join(missing)}")

    instances = []
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for line, row in enumerate(reader, start=2):
            try:
                instances.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
            except (KeyError, TypeError, ValueError) as error:
                raise PowerError(f"{table}:{line}: cannot read the row ({error})") from None
    if not instances:
        raise PowerError(f"{table} lists no instance")
    return figures, instances


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def unit_of(name):
    if "." in name:
        head = name.split(".")[0].lstrip("\\")
        return "search units" if head.startswith("g_direction") else head
    return None


def share_of(name, cell):
    """Share of the flat netlist that an instance belongs to."""
    if cell.startswith("RM_"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells, clocked" if FLOP.match(cell) or GATE.match(cell) else "spare cells, unclocked"
    if name.startswith(("clkbuf", "clkload", "sram_clock")):
        return "clock tree buffers"
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops (clock sinks)"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "fanout", "load_slew", "split", "wire", "input", "output", "max_length")):
        return "repair and port buffers"
    if PHYSICAL.match(cell):
        return "fill, tie and antenna cells"
    return "logic"


def summarize(instances):
    units = defaultdict(lambda: [0.0, 0])
    shares = defaultdict(lambda: [0.0, 0])
    for name, cell, milliwatts in instances:
        share = share_of(name, cell)
        unit = unit_of(name)
        if unit is None:
            unit = "not attributed (flat logic, tree and buffers)"
        units[unit][0] += milliwatts
        units[unit][1] += 1
        shares[share][0] += milliwatts
        shares[share][1] += 1
    return units, shares


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="sign-off output folders (one or two)")
    parser.add_argument("--names", nargs="+", help="column names of the folders")
    args = parser.parse_args(argv)
    if len(args.folders) > 2:
        parser.error("one or two folders")
    names = args.names or [Path(folder).name for folder in args.folders]
    if len(names) != len(args.folders):
        parser.error("one name for each folder")

    try:
        runs = [read_run(folder) for folder in args.folders]
    except PowerError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    def columns(values):
        cells = [f"{value:.2f}" for value in values]
        if len(values) == 2:
            change = values[1] - values[0]
            cells.append(f"{change:+.2f}")
            cells.append(f"{100 * change / values[0]:+.1f}%" if values[0] else "--")
        return cells

    extra = ["change", "%"] if len(runs) == 2 else []
    totals = [figures["power_mw"] for figures, _ in runs]

    group_rows = [[name.replace("_power", "").replace("power", "total")]
                  + columns([figures[f"{name}_mw"] for figures, _ in runs])
                  for name in GROUPS]
    print("Groups of the sign-off command's power check, mW\n")
    print(rst_table(["group"] + names + extra, group_rows))

    summaries = [summarize(instances) for _, instances in runs]
    for title, index in (("Shares of the netlist", 1), ("Units", 0)):
        keys = sorted(set().union(*(summary[index] for summary in summaries)),
                      key=lambda key: -summaries[-1][index].get(key, [0.0])[0])
        rows = []
        for key in keys:
            values = [summary[index].get(key, [0.0, 0])[0] for summary in summaries]
            counts = [summary[index].get(key, [0.0, 0])[1] for summary in summaries]
            shares = [f"{100 * value / total:.1f}%" for value, total in zip(values, totals)]
            rows.append([key] + columns(values) + [str(count) for count in counts] + shares[-1:])
        header = ["name"] + names + extra + [f"cells {name}" for name in names] + ["share"]
        print(f"\n{title}, mW\n")
        print(rst_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
