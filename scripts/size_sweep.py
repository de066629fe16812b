#!/usr/bin/env python3
# ==============================================================================
# size_sweep.py    Cell counts of the design at several sizes
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def synthesized_cells(stat):
    """Standard cells of the synthesis report, macros excluded."""
    text = stat.read_text()
    total = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells$", text, re.M)
    macros = re.search(rf"^\s*(\d+)\s+[\d.]+\s+{MACRO}$", text, re.M)
    if not total or not macros:
        raise ValueError(f"{stat}: no cell total or macro line")
    return int(total.group(1)) - int(macros.group(1))


def placed_cells(def_file):
    """Placed standard-cell instances of a DEF, macros excluded."""
    count = 0
    declared = None
    inside = False
    with def_file.open() as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                if line.split()[2] != MACRO:
                    count += 1
    if declared is None:
        raise ValueError(f"{def_file}: no COMPONENTS section")
    return count


def main():
    parser = argparse.ArgumentParser(description="cell counts of a size sweep")
    parser.add_argument("folders", nargs="+", type=Path, help="flow folders named by the parameter value")
    parser.add_argument("--target", type=int, default=100000, help="placed instances aimed at")
    arguments = parser.parse_args()

    rows = []
    for folder in arguments.folders:
        synthesized = synthesized_cells(folder / "synth" / "reports" / "synth_stat.txt")
        placed = placed_cells(folder / "ouse_hrc_placed.def")
        rows.append((folder.name, synthesized, placed))

    print(f"{'value':>6}  {'synthesized':>11}  {'placed':>8}  {'from target':>11}")
    for value, synthesized, placed in rows:
        print(f"{value:>6}  {synthesized:>11,}  {placed:>8,}  {placed - arguments.target:>+11,}")
    nearest = min(rows, key=lambda row: abs(row[2] - arguments.target))
    print(f"nearest {arguments.target:,} placed instances: {nearest[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
