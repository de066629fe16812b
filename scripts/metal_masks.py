#!/usr/bin/env python3
# ==============================================================================
# metal_masks.py    Layers whose wires a metal change alters
# ==============================================================================
"""Compares the routed signal nets of two DEFs and counts, for each routing
and via layer, the nets whose wires on it differ. Also counts, for the nets
that changed, the ones that already had wires on that layer before."""

import argparse
import re
import sys
from collections import defaultdict

NET = re.compile(r"^\s*-\s+(\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)([^;]*)")
VIA = re.compile(r"\)\s+(?!RECT\b|MASK\b|VIRTUAL\b)(\w+)(?=\s|$)")


def read_nets(path):
    """Shapes of each signal net, by layer name, as sorted tuples."""
    nets = {}
    section = False
    name = None
    shapes = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            match = NET.match(line)
            if match:
                name = match.group(1)
                shapes = defaultdict(list)
                nets[name] = shapes
            if name is None:
                continue
            for segment in SEGMENT.finditer(line):
                layer, rest = segment.groups()
                shapes[layer].append(rest.split("(")[0].strip() + " " + " ".join(re.findall(r"\([^)]*\)", rest)))
                for via in VIA.findall(rest):
                    shapes["via " + via].append(" ".join(re.findall(r"\([^)]*\)", rest)))
    if not section:
        raise ValueError(f"{path}: no NETS section")
    return {net: {layer: sorted(items) for layer, items in layers.items()} for net, layers in nets.items()}


def via_layer(name):
    match = re.match(r"(?i)(via\d|topvia\d)", name)
    return match.group(1) if match else name


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    args = parser.parse_args(argv)
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    changed = defaultdict(set)
    had = defaultdict(set)
    for net in sorted(set(before) | set(after)):
        old = before.get(net, {})
        new = after.get(net, {})
        for layer in set(old) | set(new):
            key = via_layer(layer[4:]) if layer.startswith("via ") else layer
            if old.get(layer) != new.get(layer):
                changed[key].add(net)
    nets = set().union(*changed.values()) if changed else set()
    for net in nets:
        for layer in before.get(net, {}):
            key = via_layer(layer[4:]) if layer.startswith("via ") else layer
            had[key].add(net)

    print(f"nets with changed wires: {len(nets)}")
    print(f"{'layer':<12} {'nets changed':>13} {'of them with wires there before':>32}")
    for layer in sorted(set(changed) | set(had)):
        print(f"{layer:<12} {len(changed.get(layer, ())):>13} {len(had.get(layer, ()) & changed.get(layer, set())):>32}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
