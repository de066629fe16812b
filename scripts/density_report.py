#!/usr/bin/env python3
# ==============================================================================
# density_report.py    Layer densities of the kit's density rules
# ==============================================================================
"""Table of a density run of the kit's DRC, failing on a maximum exceeded."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

DENSITY_LINE = re.compile(
    r"\b(?P<layer>[A-Za-z0-9]+)\s+Density % =\s*(?P<value>[0-9.]+)%\s+"
    r"\[(?:Min = (?P<min>[0-9.]+)%)?(?:,\s+)?(?:Max = (?P<max>[0-9.]+)%)?\]")


def read_log(path):
    densities = {}
    with open(path) as log:
        for line in log:
            if "Density %" not in line:
                continue
            match = DENSITY_LINE.search(line)
            if not match:
                raise ValueError(f"unparsed density line: {line.strip()}")
            layer = match.group("layer")
            if layer in densities:
                raise ValueError(f"{layer} reported twice")
            if match.group("min") is None and match.group("max") is None:
                raise ValueError(f"no limit on the density line: {line.strip()}")
            densities[layer] = (float(match.group("value")),
                                None if match.group("min") is None else float(match.group("min")),
                                None if match.group("max") is None else float(match.group("max")))
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        raise ValueError("no density reported for " + ", ".join(missing))
    return densities


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.find("name")
        description = category.find("description")
        if name is not None and description is not None:
            rules[name.text.strip("'")] = description.text or ""
    counts = collections.Counter()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section in the marker database")
    for item in items:
        counts[item.find("category").text.strip("'")] += 1
    return rules, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the density run")
    parser.add_argument("markers", help="marker database of the density run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        densities = read_log(args.log)
        rules, counts = read_markers(args.markers)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL density report: {error}")
        return 1

    lines = ["layer       density  minimum  maximum  verdict"]
    over = []
    for layer in LAYERS:
        value, low, high = densities[layer]
        if high is not None and value > high:
            verdict = "above its maximum"
            over.append(layer)
        elif low is not None and value < low:
            verdict = "below its minimum, to be filled"
        else:
            verdict = "within"
        lines.append(f"{layer:<10}  {value:6.2f}%  "
                     + (f"{low:6.2f}%  " if low is not None else "      --  ")
                     + (f"{high:6.2f}%" if high is not None else "      --")
                     + f"  {verdict}")
    lines.append("")
    lines.append("rule        markers  description")
    for rule in sorted(counts):
        lines.append(f"{rule:<10}  {counts[rule]:7d}  {rules.get(rule, '').strip()}")
    verdict = "FAIL" if over else "PASS"
    lines.append("")
    lines.append(f"{verdict} no layer above its maximum density" if not over
                 else f"{verdict} above the maximum density: {', '.join(over)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
