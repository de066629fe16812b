#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py    Idle standard-cell power against full load
# ==============================================================================
"""Reads the power of the idle and workload windows and holds their ratio, and the idle power, to their limits."""

import argparse
import re
import sys

LINE = re.compile(r"^POWER (\w+) standard_cells_mw ([\d.eE+-]+) total_mw ([\d.eE+-]+) macro_mw ([\d.eE+-]+)$")
WINDOW = re.compile(r"^WINDOW ([\d.]+) ([\d.]+) ns traced to ")


def read_power(path, name):
    found = None
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                if match.group(1) != name or found:
                    raise ValueError(f"{path}: unexpected line '{line.strip()}'")
                found = tuple(float(value) for value in match.groups()[1:])
    if found is None:
        raise ValueError(f"{path}: no POWER line for the {name} window")
    return found


def read_window(path):
    with open(path) as handle:
        for line in handle:
            match = WINDOW.match(line.strip())
            if match:
                return float(match.group(1)), float(match.group(2))
    raise ValueError(f"{path}: no WINDOW line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="power log of the idle window")
    parser.add_argument("--workload", required=True, help="power log of the workload window")
    parser.add_argument("--idle-run", required=True, help="log of the idle run that traced its window")
    parser.add_argument("--workload-run", required=True, help="log of the workload run that traced its window")
    parser.add_argument("--limit", type=float, required=True, help="largest ratio that passes")
    parser.add_argument("--max-idle-mw", type=float, help="largest idle standard-cell power that passes, in mW")
    arguments = parser.parse_args()

    try:
        idle = read_power(arguments.idle, "idle")
        workload = read_power(arguments.workload, "workload")
        idle_window = read_window(arguments.idle_run)
        workload_window = read_window(arguments.workload_run)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if workload[0] <= 0.0:
        print("FAIL the workload window shows no standard-cell power")
        return 1
    ratio = idle[0] / workload[0]

    print("Power at the typical corner over each window (mW)")
    print(f"  {'window':<10} {'from ns':>10} {'to ns':>10} {'std cells':>10} {'SRAMs':>8} {'total':>8}")
    for name, window, figures in (("workload", workload_window, workload), ("idle", idle_window, idle)):
        print(f"  {name:<10} {window[0]:>10.1f} {window[1]:>10.1f} {figures[0]:>10.3f} {figures[2]:>8.3f} {figures[1]:>8.3f}")
    print(f"  idle over workload, standard cells: {100.0 * ratio:.1f}% (limit {100.0 * arguments.limit:.0f}%)")
    if arguments.max_idle_mw is not None:
        print(f"  idle standard cells: {idle[0]:.3f} mW (limit {arguments.max_idle_mw:.3f} mW)")
    print("  Estimate: activity from a zero-delay run, so glitches are left out, with nominal extraction")
    print("  and one extra toggle on each net that is high when its window opens")

    if ratio > arguments.limit:
        print(f"FAIL idle power {100.0 * ratio:.1f}% of full load, above {100.0 * arguments.limit:.0f}%")
        return 1
    if arguments.max_idle_mw is not None and idle[0] > arguments.max_idle_mw:
        print(f"FAIL idle power {idle[0]:.3f} mW, above {arguments.max_idle_mw:.3f} mW")
        return 1
    print("PASS idle power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
