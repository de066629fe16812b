#!/usr/bin/env python3
# ==============================================================================
# scale_spef.py    Scale every capacitance of a SPEF file
# ==============================================================================
"""Writes a copy of a SPEF file with its net totals and capacitors scaled."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    section = None
    scaled = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)

    if scaled == 0:
        print("scale_spef: no capacitor found", file=sys.stderr)
        return 1
    print(f"scale_spef: {scaled} capacitors scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
