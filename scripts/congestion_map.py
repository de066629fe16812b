#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py    Text map of crowded places over the floorplan
# ==============================================================================
"""Prints the routability report's crowded places on a grid over the die."""

import argparse
import re
import sys

MARKS = " .:-=+*#%@"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="routability report with violation boxes")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, default=60)
    args = parser.parse_args()

    text = open(args.report).read()
    found = re.findall(r"comment: (\d+) violations.*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                       text)
    if not found:
        print("congestion_map: no crowded place found in the report", file=sys.stderr)
        return 1

    columns = args.columns
    rows = max(1, round(columns * args.die[1] / args.die[0] / 2))
    grid = [[0] * columns for _ in range(rows)]
    for count, x0, y0, x1, y1 in found:
        column = min(columns - 1, int((float(x0) + float(x1)) / 2 / args.die[0] * columns))
        row = min(rows - 1, int((float(y0) + float(y1)) / 2 / args.die[1] * rows))
        grid[rows - 1 - row][column] += int(count)

    top = max(max(line) for line in grid)
    print("+" + "-" * columns + "+")
    for line in grid:
        print("|" + "".join(MARKS[min(len(MARKS) - 1, -(-value * (len(MARKS) - 1) // top))] for value in line) + "|")
    print("+" + "-" * columns + "+")
    print(f"{len(found)} crowded places, {sum(int(c) for c, *_ in found)} violations, darkest cell {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
