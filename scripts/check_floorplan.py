#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Placed ouse_hrc against its floorplan and scan targets
# ==============================================================================
"""Holds a placed DEF and the flow settings to the floorplan of ouse_hrc."""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
KIT_LEFS = ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")

# Pins face the channel or band that the plan gives each row, north to south
ROW_ORIENTATIONS = ["N", "FS", "N", "FS", "N", "FS"]
ROW_NAMES = ["N1", "N2", "N3", "S3", "S2", "S1"]

NORTH_PORTS = ("pix_clk", "rx_clk", "pix_rst_n", "rx_rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
PIN_STEP_MIN = 5.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups())}
    parts = sections(text)

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(n) * int(sx) / scale)
                      for x, y, _, n, _, sx, _ in rows]

    design["components"] = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["blockages"] = []
    for statement in statements(parts.get("BLOCKAGES", "")):
        if "PLACEMENT" not in statement or "+ SOFT" in statement or "+ PARTIAL" in statement:
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append(tuple(int(v) / scale for v in box))

    design["nets"] = {}
    for statement in statements(parts.get("NETS", "")):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", parts.get("SPECIALNETS", "")))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", parts.get("NETS", "")))
    return design


def read_settings(flow):
    settings = {}
    with open(os.path.join(flow, "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    with open(os.path.join(flow, "fastroute.tcl")) as fastroute:
        layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)", fastroute.read())
    settings["signal_range"] = layers.group(1) if layers else None
    with open(os.path.join(flow, "pdn.tcl")) as pdn:
        settings["grid_layers"] = set(re.findall(r"-layers?\s+\{?([\w ]+?)\}?\s", pdn.read()))
    return settings


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, measured, target, met):
        if not met:
            self.misses += 1
        print(f"{'pass' if met else 'MISS':4}  {name:28} {measured:34} {target}")


def box_of(location, size):
    x, y, orient = location
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_of(design):
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")
    left = min(x for x, _, _ in design["rows"])
    right = max(x + width for x, _, width in design["rows"])
    bottom = min(y for _, y, _ in design["rows"])
    top = max(y for _, y, _ in design["rows"]) + 3.78
    return (left, bottom, right, top)


def check_outline(design, report):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    ratio = width / height
    report.item("outline aspect", f"{width:.1f} x {height:.1f} um, {ratio:.3f}", "1.6 within 1%",
                abs(ratio - 1.6) <= 0.016)
    report.item("outline area", f"{width * height / 1e6:.3f} mm2", "under 7 mm2", width * height < 7e6)


def check_macros(design, sizes, core, report):
    macros = {name: box_of(location, sizes[master]) + (location[2],)
              for name, (master, location) in design["components"].items()
              if master == SRAM and location}
    report.item("SRAM count", f"{len(macros)}", "18", len(macros) == 18)

    rows = defaultdict(list)
    for name, box in macros.items():
        rows[round(box[1], 2)].append(box)
    levels = sorted(rows, reverse=True)
    shape = [len(rows[level]) for level in levels]
    report.item("SRAM rows", " ".join(map(str, shape)) or "none", "six rows of three", shape == [3] * 6)

    orientations = [sorted({box[4] for box in rows[level]}) for level in levels]
    measured = " ".join("/".join(o) for o in orientations)
    report.item("SRAM orientation by row", measured, " ".join(ROW_ORIENTATIONS),
                orientations == [[o] for o in ROW_ORIENTATIONS])

    flush = all(abs(min(box[0] for box in rows[level]) - core[0]) < 0.01 for level in levels)
    report.item("stacks on west core edge", "yes" if flush else "no", "flush", flush and bool(levels))

    edges = bool(levels) and abs(max(b[3] for b in rows[levels[0]]) - core[3]) < 0.01 \
        and abs(min(b[1] for b in rows[levels[-1]]) - core[1]) < 0.01
    report.item("rows N1 and S1 on core edges", "yes" if edges else "no", "flush", edges)
    return macros


def check_keepouts(design, sizes, macros, core, keepout, report):
    uncovered = []
    for name, box in macros.items():
        wanted = (max(box[0] - keepout, core[0]), max(box[1] - keepout, core[1]),
                  min(box[2] + keepout, core[2]), min(box[3] + keepout, core[3]))
        if not any(b[0] <= wanted[0] + 0.001 and b[1] <= wanted[1] + 0.001 and
                   b[2] >= wanted[2] - 0.001 and b[3] >= wanted[3] - 0.001 for b in design["blockages"]):
            uncovered.append(name)
    report.item("macro keep-outs", f"{len(macros) - len(uncovered)} of {len(macros)} covered",
                f"{keepout:g} um all round", not uncovered and bool(macros))

    intruders = 0
    for name, (master, location) in design["components"].items():
        if master == SRAM or not location or master not in sizes:
            continue
        cell = box_of(location, sizes[master])
        if any(overlaps(cell, b) for b in design["blockages"]):
            intruders += 1
    report.item("cells inside keep-outs", f"{intruders}", "0", intruders == 0)


def check_utilization(design, sizes, macros, core, limit, report):
    area = 0.0
    for master, location in design["components"].values():
        if master == SRAM or master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]

    middle = (core[1] + core[3]) / 2
    stacks = 0.0
    for north in (True, False):
        boxes = [b for b in macros.values() if ((b[1] + b[3]) / 2 > middle) == north]
        if boxes:
            stacks += (max(b[2] for b in boxes) - min(b[0] for b in boxes)) * \
                      (max(b[3] for b in boxes) - min(b[1] for b in boxes))
    free = (core[2] - core[0]) * (core[3] - core[1]) - stacks
    utilization = 100.0 * area / free if free > 0 else float("inf")
    report.item("utilization", f"{utilization:.1f}% ({area / 1e6:.3f} of {free / 1e6:.3f} mm2)",
                f"at most {limit:g}%", utilization <= limit)


def report_regions(design, sizes, macros, core):
    middle = (core[1] + core[3]) / 2
    north = [b for b in macros.values() if (b[1] + b[3]) / 2 > middle]
    south = [b for b in macros.values() if (b[1] + b[3]) / 2 <= middle]
    if len({b[1] for b in north}) < 3 or len({b[1] for b in south}) < 3:
        print("\nregion densities not reported: the macros do not form two stacks of three rows")
        return
    stack_right = max(b[2] for b in macros.values())
    north_rows = sorted({b[1] for b in north}, reverse=True)
    south_rows = sorted({b[1] for b in south})
    height = north[0][3] - north[0][1]

    # Channels lie between the two outer rows of each stack
    channel_north = (core[0], north_rows[1] + height, stack_right, north_rows[0])
    channel_south = (core[0], south_rows[0] + height, stack_right, south_rows[1])
    band = (core[0], max(south_rows) + height, stack_right, min(north_rows))
    east = (stack_right, core[1], core[2], core[3])
    regions = {"band": band, "east region": east, "channel CN": channel_north, "channel CS": channel_south}

    def area_of(box):
        return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])

    free = {name: area_of(box) for name, box in regions.items()}
    stacks = [(core[0], min(b[1] for b in boxes), stack_right, max(b[3] for b in boxes)) for boxes in (north, south)]
    macro_area = sum(area_of(b) for b in macros.values())
    free["gaps"] = sum(area_of(b) for b in stacks) - macro_area - free["channel CN"] - free["channel CS"]

    used = defaultdict(float)
    for master, location in design["components"].values():
        if master == SRAM or master.startswith(NOT_COUNTED) or location is None:
            continue
        width, length = sizes[master]
        x, y = location[0] + width / 2, location[1] + length / 2
        place = "gaps"
        for name, box in regions.items():
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                place = name
                break
        used[place] += width * length

    print()
    print(f"{'region':12} {'free mm2':>9} {'cells mm2':>10} {'density':>8}")
    for name in ("band", "east region", "channel CN", "channel CS", "gaps"):
        density = 100.0 * used[name] / free[name] if free[name] > 0 else 0.0
        print(f"{name:12} {free[name] / 1e6:9.3f} {used[name] / 1e6:10.3f} {density:7.1f}%")


def check_pins(design, macros, core, report):
    lx, ly, ux, uy = design["die"]
    middle = (core[1] + core[3]) / 2
    north_stack = [b for b in macros.values() if (b[1] + b[3]) / 2 > middle]
    south_stack = [b for b in macros.values() if (b[1] + b[3]) / 2 <= middle]
    band = (max((b[3] for b in south_stack), default=core[1]), min((b[1] for b in north_stack), default=core[3]))
    top_row = [b for b in north_stack if abs(b[3] - core[3]) < 0.01]

    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["at"]:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        base = name.split("[")[0]
        if base.startswith("in_"):
            if abs(x - lx) > 1.0 or not band[0] <= y <= band[1]:
                wrong.append(f"{name} not on the west edge of the band")
        elif base.startswith("out_"):
            if abs(x - ux) > 1.0:
                wrong.append(f"{name} not on the east edge")
        elif base in NORTH_PORTS:
            if abs(y - uy) > 1.0:
                wrong.append(f"{name} not on the north edge")
            elif any(b[0] <= x <= b[2] for b in top_row):
                wrong.append(f"{name} over a macro of row N1")
        else:
            wrong.append(f"{name} has no side")
    report.item("pin sides", f"{len(design['pins']) - len(wrong)} of {len(design['pins'])} right",
                "plan's sides", not wrong)
    for line in wrong[:5]:
        print(f"      {line}")

    # Pins of one edge keep the smallest step of the plan between them and
    # from the die's corners
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["at"]:
            continue
        x, y = pin["at"]
        side = min((abs(x - lx), "west"), (abs(x - ux), "east"), (abs(y - uy), "north"), (abs(y - ly), "south"))[1]
        along, low, high = (y, ly, uy) if side in ("west", "east") else (x, lx, ux)
        edges[side].append((along, name, low, high))
    crowded = []
    for side, pins in edges.items():
        pins.sort()
        for along, name, low, high in pins:
            if min(along - low, high - along) < PIN_STEP_MIN:
                crowded.append(f"{name} {min(along - low, high - along):.2f} um from a corner")
        for (first, first_name, _, _), (second, second_name, _, _) in zip(pins, pins[1:]):
            if second - first < PIN_STEP_MIN:
                crowded.append(f"{first_name} and {second_name} {second - first:.2f} um apart")
    report.item("pin spacing", f"{len(crowded)} closer than {PIN_STEP_MIN} um", f"at least {PIN_STEP_MIN} um",
                not crowded)
    for line in crowded[:5]:
        print(f"      {line}")


def check_scan(design, report):
    masters = {name: master for name, (master, _) in design["components"].items()}
    loads = defaultdict(list)
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}
    ports = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}

    def clock_port(net, depth=0):
        if net in ports.values():
            names = [p for p, n in ports.items() if n == net]
            return names[0]
        if depth > 64 or net not in driver:
            return None
        inst, _ = driver[net]
        master = masters.get(inst, "")
        source = "CLK" if master.startswith("sg13g2_slgcp") else "A"
        return clock_port(net_of.get((inst, source)), depth + 1)

    # Repair may buffer a link with a pair of inverters or pad it with delay
    # cells for hold, so these are followed too, and a link through an odd
    # number of inverters is a break.
    def next_in_chain(net):
        """The scan input that a net reaches through buffers, or the port net it ends on."""
        frontier, found, ends = [(net, 0)], [], []
        while frontier:
            current, inverted = frontier.pop()
            if current in ports.values() and not inverted:
                ends.append(current)
            for inst, pin in loads.get(current, []):
                master = masters.get(inst, "")
                if pin == "SCD" and not inverted:
                    found.append(inst)
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_and2")):
                    frontier.append((net_of.get((inst, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    frontier.append((net_of.get((inst, "Y")), 1 - inverted))
        return found, ends

    chains, lengths, wrong_clock = 0, {}, 0
    scan_flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    on_chains = set()
    for chain in range(16):
        net = ports.get(f"scan_in[{chain}]")
        out_net = ports.get(f"scan_out[{chain}]")
        length, ended = 0, False
        while net and length <= len(scan_flops):
            found, ends = next_in_chain(net)
            if out_net in ends and not found:
                ended = True
                break
            if len(found) != 1:
                break
            inst = found[0]
            length += 1
            on_chains.add(inst)
            clock = clock_port(net_of.get((inst, "CLK")))
            if clock != ("rx_clk" if chain == 0 else "pix_clk"):
                wrong_clock += 1
            net = net_of.get((inst, "Q"))
        if ended and length:
            chains += 1
            lengths[chain] = length

    report.item("scan chains", f"{chains} reach scan_out", "16", chains == 16)
    report.item("flip-flops on chains", f"{len(on_chains)} of {len(scan_flops)}", "all",
                bool(scan_flops) and on_chains == scan_flops)
    report.item("chain clocks", f"{wrong_clock} on the wrong clock", "0 rx in 0, pix in 1 to 15",
                wrong_clock == 0 and chains == 16)
    pix = [lengths[c] for c in range(1, 16) if c in lengths]
    spread = max(pix) - min(pix) if pix else 0
    report.item("pix_clk chain balance", f"{min(pix, default=0)} to {max(pix, default=0)} flip-flops",
                "within 2", len(pix) == 15 and spread <= 2)


def check_layers(design, settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    in_range = top == "Metal5" and bottom in SIGNAL_LAYERS and settings.get("signal_range", "").endswith("-Metal5")
    report.item("signal routing layers", f"{bottom} to {top}, router {settings.get('signal_range')}",
                "Metal1 to Metal5", in_range)

    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    wires = design["signal_layers"] | pin_layers
    report.item("signal wires and pins", " ".join(sorted(l for l in wires if l)) or "none",
                "Metal1 to Metal5", wires <= set(SIGNAL_LAYERS) | {None})

    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    grid = design["special_layers"]
    report.item("supply pins", " ".join(sorted(l for l in supply if l)) or "none", "TopMetal1",
                supply == {"TopMetal1"})
    report.item("grid layers", " ".join(sorted(grid)) or "none", "no TopMetal2",
                bool(grid) and "TopMetal2" not in grid)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status 0 when every target is met, 1 on a miss, 2 when an input can't be read.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--flow", required=True, help="folder of config.mk, fastroute.tcl and pdn.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lef"))
    parser.add_argument("--max-utilization", type=float, default=65.0)
    parser.add_argument("--keepout", type=float, default=4.0)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(os.path.join(args.lef_dir, name) for name in KIT_LEFS)
        design = read_def(args.def_file)
        settings = read_settings(args.flow)
        core = core_of(design)
    except (OSError, Unreadable, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    report = Report()
    print(f"{'':4}  {'item':28} {'measured':34} target")
    try:
        check_outline(design, report)
        macros = check_macros(design, sizes, core, report)
        check_keepouts(design, sizes, macros, core, args.keepout, report)
        check_utilization(design, sizes, macros, core, args.max_utilization, report)
        check_pins(design, macros, core, report)
        check_scan(design, report)
        check_layers(design, settings, report)
        report_regions(design, sizes, macros, core)
    except (Unreadable, KeyError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    print(f"{report.misses} missed" if report.misses else "floorplan and scan targets met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
