#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Placed ouse_hrc against its floorplan and scan targets
# ==============================================================================
"""Holds a placed DEF and the flow settings to the floorplan of ouse_hrc."""

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
KIT_LEFS = ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")

# Pins face the channel or band that the plan gives each row, north to south
ROW_ORIENTATIONS = ["N", "FS", "N", "FS", "N", "FS"]
ROW_NAMES = ["N1", "N2", "N3", "S3", "S2", "S1"]

NORTH_PORTS = ("pix_clk", "rx_clk", "pix_rst_n", "rx_rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
PIN_STEP_MIN = 5.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
ROW_HEIGHT = 3.78

# The outline frozen at RTL freeze, 3,096.58 x 1,935.36 um
OUTLINE_AREA_MAX = 5.993e6

# Spare clusters by region, and the cells of one cluster by kind
SPARE_NAME = re.compile(r"spare_(band|east|cn|cs|gap_[we][ns]_(?:inner|outer))_(\d\d)_(\w+)$")
SPARE_TIE_NET = re.compile(r"spare_(band|east|cn|cs|gap_[we][ns]_(?:inner|outer))_(\d\d)_(low_\d|high_\d)$")
SPARE_CLUSTERS = {
    "band":         26,
    "east":         14,
    "cn":           7,
    "cs":           7,
    "gap_wn_inner": 2,
    "gap_wn_outer": 1,
    "gap_ws_inner": 2,
    "gap_ws_outer": 1,
    "gap_en_inner": 1,
    "gap_en_outer": 1,
    "gap_es_inner": 1,
    "gap_es_outer": 1,
}
SPARE_MIX = {
    "dff_0":     "sg13g2_dfrbp_1",
    "dff_1":     "sg13g2_dfrbp_1",
    "clkgate_0": "sg13g2_slgcp_1",
    "inv_0":     "sg13g2_inv_2",
    "inv_1":     "sg13g2_inv_2",
    "nand2_0":   "sg13g2_nand2_2",
    "nand2_1":   "sg13g2_nand2_2",
    "nor2_0":    "sg13g2_nor2_2",
    "nor2_1":    "sg13g2_nor2_2",
    "a21oi_0":   "sg13g2_a21oi_2",
    "o21ai_0":   "sg13g2_o21ai_1",
    "xor2_0":    "sg13g2_xor2_1",
    "mux2_0":    "sg13g2_mux2_2",
    "buf2_0":    "sg13g2_buf_2",
    "buf8_0":    "sg13g2_buf_8",
    "tiehi_0":   "sg13g2_tiehi",
    "tielo_0":   "sg13g2_tielo",
    "tielo_1":   "sg13g2_tielo",
    "tielo_2":   "sg13g2_tielo",
    "tielo_3":   "sg13g2_tielo",
}
SPARE_CLOCKED = ("dff_0", "dff_1", "clkgate_0")
SPARE_FLOPS = ("dff_0", "dff_1")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
SCAN_GATES = ("sg13g2_and2",)

# Clusters of the outer gap segments, which hold no register, have no
# flip-flops, no clock gate and none of their ties
SPARE_LOGIC_ONLY = ("gap_wn_outer", "gap_ws_outer", "gap_en_outer", "gap_es_outer")
SPARE_LOGIC_MIX = {kind: master for kind, master in SPARE_MIX.items()
                   if kind not in SPARE_CLOCKED + ("tiehi_0", "tielo_0")}
SPARE_CLUSTER_SPAN = 60.0
SPARE_REACH = 250.0
SPARE_SAMPLE_STEP = 2.0


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Size of every macro, and the direction of each of its signal pins."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
    return sizes, directions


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
    design["status"] = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][words[1]] = (words[2], location)
        design["status"][words[1]] = place.group(1) if place else "UNPLACED"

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


def read_used_spares(path):
    """Spare cells and tie nets that a metal change takes, as two sets of names."""
    used = {"cell": set(), "net": set()}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in used:
                raise Unreadable(f"{path} line {number}: 'cell NAME' or 'net NAME' expected")
            used[words[0]].add(words[1])
    return used["cell"], used["net"]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Wiring:
    """Drivers and loads of the DEF's nets, by pin name."""

    def __init__(self, design):
        self.nets = design["nets"]
        self.masters = {name: master for name, (master, _) in design["components"].items()}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        self.pins_of = defaultdict(dict)
        self.ports = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                self.pins_of[inst][pin] = net
                if inst == "PIN":
                    self.ports[pin] = net
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_of = {}
        for port, net in self.ports.items():
            self.port_of.setdefault(net, port)

    def clock_port(self, net, depth=0):
        """The port that a clock net comes from through buffers and clock gates."""
        if net in self.port_of:
            return self.port_of[net]
        if depth > 64 or net not in self.driver:
            return None
        inst, _ = self.driver[net]
        source = "CLK" if self.masters.get(inst, "").startswith("sg13g2_slgcp") else "A"
        return self.clock_port(self.net_of.get((inst, source)), depth + 1)

    def drives(self, inst, pin):
        """Whether the net on an output pin reaches any other pin or port."""
        net = self.net_of.get((inst, pin))
        return net is not None and len(self.nets[net]) > 1

    def source(self, net):
        """The net behind buffers and inverters, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            if net is None or net in self.port_of or net not in self.driver:
                break
            master = self.masters.get(self.driver[net][0], "")
            if not master.startswith(BUFFERS + INVERTERS):
                break
            inverted ^= master.startswith(INVERTERS)
            net = self.net_of.get((self.driver[net][0], "A"))
        return net, inverted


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
    top = max(y for _, y, _ in design["rows"]) + ROW_HEIGHT
    return (left, bottom, right, top)


def check_outline(design, report):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    ratio = width / height
    report.item("outline aspect", f"{width:.1f} x {height:.1f} um, {ratio:.3f}", "1.6 within 1%",
                abs(ratio - 1.6) <= 0.016)
    report.item("outline area", f"{width * height / 1e6:.4f} mm2", f"at most {OUTLINE_AREA_MAX / 1e6:g} mm2, frozen",
                width * height <= OUTLINE_AREA_MAX)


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
    area = spare_area = 0.0
    for name, (master, location) in design["components"].items():
        if master == SRAM or master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
        if name.startswith("spare_"):
            spare_area += sizes[master][0] * sizes[master][1]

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
    if free > 0:
        print(f"      {100.0 * (area - spare_area) / free:.1f}% without the {spare_area / 1e6:.3f} mm2 "
              f"of spare cells and their ties")


def stacks_of(macros, core):
    middle = (core[1] + core[3]) / 2
    north = [b for b in macros.values() if (b[1] + b[3]) / 2 > middle]
    south = [b for b in macros.values() if (b[1] + b[3]) / 2 <= middle]
    return north, south


def regions_of(macros, core):
    """Band, east region, channels and gap segments as boxes, or None unless the macros form two stacks."""
    north, south = stacks_of(macros, core)
    if len({b[1] for b in north}) < 3 or len({b[1] for b in south}) < 3:
        return None
    stack_right = max(b[2] for b in macros.values())
    north_rows = sorted({b[1] for b in north}, reverse=True)
    south_rows = sorted({b[1] for b in south})
    height = north[0][3] - north[0][1]
    width = north[0][2] - north[0][0]

    # Channels lie between the two outer rows of each stack
    regions = {
        "band": (core[0], max(south_rows) + height, stack_right, min(north_rows)),
        "east": (stack_right, core[1], core[2], core[3]),
        "cn":   (core[0], north_rows[1] + height, stack_right, north_rows[0]),
        "cs":   (core[0], south_rows[0] + height, stack_right, south_rows[1]),
    }

    # Each gap between macro columns is cut by its channel
    columns = sorted({round(b[0], 3) for b in macros.values()})
    for gap, left, right in zip("we", columns, columns[1:]):
        left += width
        regions[f"gap_{gap}n_inner"] = (left, min(north_rows), right, north_rows[1] + height)
        regions[f"gap_{gap}n_outer"] = (left, north_rows[0], right, core[3])
        regions[f"gap_{gap}s_inner"] = (left, south_rows[1], right, max(south_rows) + height)
        regions[f"gap_{gap}s_outer"] = (left, core[1], right, south_rows[0] + height)
    return regions


def report_regions(design, sizes, macros, core):
    derived = regions_of(macros, core)
    if derived is None:
        print("\nregion densities not reported: the macros do not form two stacks of three rows")
        return
    north, south = stacks_of(macros, core)
    stack_right = max(b[2] for b in macros.values())
    regions = {"band": derived["band"], "east region": derived["east"],
               "channel CN": derived["cn"], "channel CS": derived["cs"]}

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


def check_scan(wiring, report, used_flops=frozenset()):
    masters, loads, net_of, ports = wiring.masters, wiring.loads, wiring.net_of, wiring.ports
    chain_nets = set()

    # Repair may buffer a link with a pair of inverters or pad it with delay
    # cells for hold, so these are followed too, and a link through an odd
    # number of inverters is a break.
    def next_in_chain(net):
        """The scan input that a net reaches through buffers, or the port net it ends on."""
        frontier, found, ends = [(net, 0)], [], []
        while frontier:
            current, inverted = frontier.pop()
            chain_nets.add(current)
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
            clock = wiring.clock_port(net_of.get((inst, "CLK")))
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

    # Spare flip-flops have no scan input and drive nothing, unless a metal
    # change uses them
    plain = {name for name, master in masters.items() if master.startswith("sg13g2_df")}
    spares = {name for name in plain
              if name.startswith("spare_") and not wiring.drives(name, "Q") and not wiring.drives(name, "Q_N")}
    spares |= plain & used_flops
    wrong = [f"{name} drives a load but is not a used spare" if name.startswith("spare_")
             else f"{name} is a functional flip-flop without scan" for name in sorted(plain - spares)]
    wrong += [f"{inst} has {pin} on a scan chain" for (inst, pin), net in net_of.items()
              if inst in spares and net in chain_nets]
    measured = f"{len(spares)} spare, {len(plain - spares)} functional"
    if used_flops:
        measured = f"{len(spares)} spare ({len(plain & used_flops)} used), {len(plain - spares)} other"
    report.item("plain flip-flops", measured, "spares only, on no chain", not wrong)
    for line in wrong[:5]:
        print(f"      {line}")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def spare_clusters(design):
    """Spare cells by cluster as {(region, number): {kind: name}}, and spare names of no cluster."""
    clusters = defaultdict(dict)
    strays = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            clusters[(match.group(1), match.group(2))][match.group(3)] = name
        else:
            strays.append(name)
    return clusters, sorted(strays)


def inside(point, box):
    return box[0] - 0.001 <= point[0] <= box[2] + 0.001 and box[1] - 0.001 <= point[1] <= box[3] + 0.001


def check_spare_count(clusters, strays, report):
    per_region = defaultdict(int)
    for region, _ in clusters:
        per_region[region] += 1
    wrong = [f"{region} holds {per_region[region]} clusters, not {count}"
             for region, count in SPARE_CLUSTERS.items() if per_region[region] != count]
    wrong += [f"{name} belongs to no cluster" for name in strays]
    ties = sum(kind.startswith("tie") for cells in clusters.values() for kind in cells)
    cells = sum(len(cells) for cells in clusters.values()) - ties
    report.item("spare count", f"{len(clusters)} clusters, {cells} cells, {ties} ties",
                f"{sum(SPARE_CLUSTERS.values())} clusters by region", not wrong)
    for line in wrong[:5]:
        print(f"      {line}")


def check_spare_mix(clusters, wiring, report):
    uneven = []
    for (region, number), found in sorted(clusters.items()):
        kinds = {kind: wiring.masters[name] for kind, name in found.items()}
        mix = SPARE_LOGIC_MIX if region in SPARE_LOGIC_ONLY else SPARE_MIX
        missing = sorted(set(mix) - set(kinds))
        extra = sorted(set(kinds) - set(mix))
        other = sorted(kind for kind in kinds if kind in mix and kinds[kind] != mix[kind])
        faults = [f"lacks {' '.join(missing)}" if missing else "",
                  f"has the extra {' '.join(extra)}" if extra else "",
                  f"has other masters for {' '.join(other)}" if other else ""]
        if any(faults):
            uneven.append(f"spare_{region}_{number} " + ", ".join(fault for fault in faults if fault))
    tie_kinds = sum(kind.startswith("tie") for kind in SPARE_MIX)
    report.item("spare mix", f"{len(clusters) - len(uneven)} of {len(clusters)} clusters complete",
                f"{len(SPARE_MIX) - tie_kinds} cells and {tie_kinds} ties, outer gaps "
                f"{len(SPARE_LOGIC_MIX) - tie_kinds + 2} and {tie_kinds - 2}", bool(clusters) and not uneven)
    for line in uneven[:5]:
        print(f"      {line}")


def check_spare_regions(design, sizes, regions, clusters, report):
    """Spare cells in the region of their name, and the centre of each cluster."""
    outside, loose, centres = [], [], {}
    for (region, number), found in sorted(clusters.items()):
        boxes = []
        for name in sorted(found.values()):
            master, location = design["components"][name]
            if location is None:
                outside.append(f"{name} is not placed")
                continue
            box = box_of(location, sizes[master])
            boxes.append(box)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if regions is None or region not in regions or not inside(centre, regions[region]):
                outside.append(f"{name} at ({centre[0]:.1f}, {centre[1]:.1f}) is outside {region}")
        if not boxes:
            continue
        left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
        right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
        if right - left > SPARE_CLUSTER_SPAN or top - bottom > SPARE_CLUSTER_SPAN:
            loose.append(f"spare_{region}_{number} spreads over {right - left:.1f} x {top - bottom:.1f} um")
        centres[(region, number)] = ((left + right) / 2, (bottom + top) / 2)

    measured = f"{len(outside)} cells outside, {len(loose)} clusters loose" if regions else "no regions"
    report.item("spare regions", measured if clusters else "no spare cells",
                f"own region, within {SPARE_CLUSTER_SPAN:g} um", bool(clusters) and not outside and not loose)
    for line in (outside + loose)[:5]:
        print(f"      {line}")
    return centres


def check_spare_spread(design, macros, regions, centres, report):
    empty = [name for name in SPARE_CLUSTERS
             if regions is None or name not in regions
             or not any(inside(centre, regions[name]) for centre in centres.values())]

    # Nearest centre along each row, from the lowest value of (dy - cx)
    # west of a point and of (dy + cx) east of it
    obstacles = [box[:4] for box in macros.values()] + design["blockages"]
    ordered = sorted(centres.values())
    xs = [cx for cx, _ in ordered]
    farthest, where = 0.0, None
    for row_left, row_bottom, row_width in design["rows"] if ordered else []:
        row_top, middle = row_bottom + ROW_HEIGHT, row_bottom + ROW_HEIGHT / 2
        west, east = [], []
        for cx, cy in ordered:
            west.append(min(west[-1] if west else float("inf"), abs(middle - cy) - cx))
        for cx, cy in reversed(ordered):
            east.append(min(east[-1] if east else float("inf"), abs(middle - cy) + cx))
        east.reverse()

        cuts = sorted((b[0], b[2]) for b in obstacles if b[1] < row_top - 0.001 and row_bottom + 0.001 < b[3]
                      and b[0] < row_left + row_width and row_left < b[2])
        start, stretches = row_left, []
        for cut_left, cut_right in cuts:
            if cut_left > start:
                stretches.append((start, cut_left))
            start = max(start, cut_right)
        if start < row_left + row_width:
            stretches.append((start, row_left + row_width))

        for left, right in stretches:
            steps = max(1, int((right - left) / SPARE_SAMPLE_STEP))
            for step in range(steps + 1):
                x = left + (right - left) * step / steps
                index = bisect.bisect_right(xs, x)
                distance = min(x + west[index - 1] if index else float("inf"),
                               east[index] - x if index < len(xs) else float("inf"))
                if where is None or distance > farthest:
                    farthest, where = distance, (x, middle)

    measured = f"{farthest:.1f} um at ({where[0]:.1f}, {where[1]:.1f})" if where else "no cluster or no free row"
    report.item("spare spread", measured, f"at most {SPARE_REACH:g} um, every region",
                where is not None and farthest <= SPARE_REACH and not empty)
    for name in empty:
        print(f"      {name} holds no cluster")


def check_spare_ties(directions, wiring, clusters, report, used_cells=frozenset()):
    wrong = []
    for (region, number), found in sorted(clusters.items()):
        prefix = f"spare_{region}_{number}_tie"
        for kind, name in sorted(found.items()):
            if kind.startswith("tie") or name in used_cells:
                continue
            master = wiring.masters[name]
            if master not in directions:
                raise Unreadable(f"no LEF pins for {master}")
            for pin, direction in sorted(directions[master].items()):
                net = wiring.net_of.get((name, pin))
                if direction == "OUTPUT":
                    if wiring.drives(name, pin):
                        wrong.append(f"{name}/{pin} drives {net}")
                elif net is None:
                    wrong.append(f"{name}/{pin} is open")
                elif kind in SPARE_CLOCKED and pin == "CLK":
                    if wiring.clock_port(net) != "pix_clk":
                        wrong.append(f"{name}/CLK is on {net}, which pix_clk does not drive")
                else:
                    drivers = [inst for inst, other in wiring.nets[net]
                               if inst == "PIN" or directions.get(wiring.masters.get(inst), {}).get(other) == "OUTPUT"]
                    ties, wanted = (("sg13g2_tiehi",), "the tie-high cell") if pin == "RESET_B" \
                        else (("sg13g2_tiehi", "sg13g2_tielo"), "a tie cell")
                    if len(drivers) != 1 or not drivers[0].startswith(prefix) \
                            or wiring.masters.get(drivers[0]) not in ties:
                        wrong.append(f"{name}/{pin} is on {net}, not on {wanted} of its own cluster")
    measured = f"{len(wrong)} pins wrong" if clusters else "no spare cells"
    if used_cells:
        measured += f", {len(used_cells)} used cells apart"
    report.item("spare ties", measured, "own ties, pix_clk, no load", bool(clusters) and not wrong)
    for line in wrong[:5]:
        print(f"      {line}")


def check_spares_fixed(design, clusters, report):
    names = [name for found in clusters.values() for name in found.values()]
    loose = sorted(name for name in names if design["status"][name] != "FIXED")
    report.item("spares fixed", f"{len(names) - len(loose)} of {len(names)}", "all", bool(names) and not loose)
    for name in loose[:5]:
        print(f"      {name} is {design['status'][name]}")


# ------------------------------------------------------------------------------
# Spare cells used by a metal change
# ------------------------------------------------------------------------------

def check_used_names(design, used_cells, used_nets):
    unknown = [f"cell {name}" for name in sorted(used_cells)
               if name not in design["components"] or not SPARE_NAME.match(name)]
    unknown += [f"net {name}" for name in sorted(used_nets)
                if name not in design["nets"] or not SPARE_TIE_NET.match(name)]
    if unknown:
        more = f" and {len(unknown) - 1} more" if len(unknown) > 1 else ""
        raise Unreadable(f"the list of used spares names {unknown[0]}{more}, "
                         f"which this layout holds as no spare cell or tie net")


def pins_by_direction(directions, wiring, name, wanted):
    master = wiring.masters[name]
    if master not in directions:
        raise Unreadable(f"no LEF pins for {master}")
    return {pin: wiring.net_of.get((name, pin)) for pin, direction in sorted(directions[master].items())
            if direction == wanted}


def check_used_cells(directions, wiring, used_cells, used_flops, used_nets, report):
    ties = {net for net in wiring.nets if SPARE_TIE_NET.match(net)}
    ties |= {net for net, (inst, _) in wiring.driver.items()
             if inst.startswith("spare_") and wiring.masters.get(inst, "").startswith("sg13g2_tie")}
    report.item("used spare list", f"{len(used_cells)} cells, {len(used_flops)} flip-flops, {len(used_nets)} ties",
                "spares of this layout", True)

    wrong = []
    for name in sorted(used_cells):
        for pin, net in pins_by_direction(directions, wiring, name, "INPUT").items():
            if net is None:
                wrong.append(f"{name}/{pin} is open")
            elif net in ties:
                wrong.append(f"{name}/{pin} is still on the tie net {net}")
        if not any(wiring.drives(name, pin) for pin in pins_by_direction(directions, wiring, name, "OUTPUT")):
            wrong.append(f"{name} drives no load")
    report.item("used spares", f"{len(wrong)} faults in {len(used_cells)} cells",
                "off the ties, each with a load", not wrong)
    for line in wrong[:5]:
        print(f"      {line}")


def pix_reset(wiring, spare_cells):
    """The net of the synchronized pix reset, from which most pix_clk registers take RESET_B."""
    sources = Counter()
    for inst, pins in wiring.pins_of.items():
        if "RESET_B" not in pins or inst in spare_cells or wiring.clock_port(pins.get("CLK")) != "pix_clk":
            continue
        net, inverted = wiring.source(pins["RESET_B"])
        driver = wiring.driver.get(net)
        if driver and not inverted and not wiring.masters.get(driver[0], "").startswith("sg13g2_tie"):
            sources[net] += 1

    # The synchronizer's last stage is a pix_clk flip-flop reset straight
    # from the port. Its output may pass the test_mode bypass first.
    port = wiring.ports.get("pix_rst_n")

    def is_stage(net):
        driver = wiring.driver.get(net)
        if driver is None or driver[1] != "Q":
            return False
        pins = wiring.pins_of[driver[0]]
        return wiring.clock_port(pins.get("CLK")) == "pix_clk" and wiring.source(pins.get("RESET_B")) == (port, False)

    for net, _ in sources.most_common(1):
        inst, _ = wiring.driver[net]
        inputs = [other for pin, other in wiring.pins_of[inst].items() if pin not in OUTPUT_PINS]
        if is_stage(net) or any(is_stage(wiring.source(other)[0]) for other in inputs):
            return net
    raise Unreadable("no pix_clk register takes its reset from a pix_clk reset synchronizer")


def feeds_scan(wiring, net):
    """Whether a net reaches a scan pin or a scan output as a chain link does."""
    frontier, seen = [net], set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if wiring.port_of.get(net, "").startswith("scan_out"):
            return True
        for inst, pin in wiring.loads.get(net, []):
            if pin in ("SCD", "SCE"):
                return True
            if wiring.masters.get(inst, "").startswith(BUFFERS + INVERTERS + SCAN_GATES):
                frontier += [other for out, other in wiring.pins_of[inst].items() if out in OUTPUT_PINS]
    return False


def check_used_flops(directions, wiring, clusters, used_flops, report):
    spare_cells = {name for found in clusters.values() for name in found.values()}
    reset = pix_reset(wiring, spare_cells)
    reset_driver = "/".join(wiring.driver[reset])

    wrong, faulty = [], 0
    for name in sorted(used_flops):
        faults = len(wrong)
        pins = wiring.pins_of[name]
        if wiring.clock_port(pins.get("CLK")) != "pix_clk":
            wrong.append(f"{name}/CLK is on {pins.get('CLK')}, which pix_clk does not drive")
        source, inverted = wiring.source(pins.get("RESET_B"))
        if source != reset or inverted:
            wrong.append(f"{name}/RESET_B comes from {source}{' inverted' if inverted else ''}, "
                         f"not from the pix reset {reset} of {reset_driver}")
        scan_pins = sorted({"SCD", "SCE"} & (set(directions.get(wiring.masters[name], {})) | set(pins)))
        if scan_pins:
            wrong.append(f"{name} has the scan pins {' '.join(scan_pins)}")
        for pin in ("Q", "Q_N"):
            if feeds_scan(wiring, pins.get(pin)):
                wrong.append(f"{name}/{pin} feeds a scan path")
        faulty += len(wrong) > faults
    report.item("used flip-flops", f"{len(used_flops) - faulty} of {len(used_flops)} right",
                "pix_clk, pix reset, on no chain", not wrong)
    print(f"      pix reset {reset} from {reset_driver}")
    for line in wrong[:5]:
        print(f"      {line}")


def check_test_mode_gate(directions, wiring, used_cells, used_flops, report):
    test_mode = wiring.ports.get("test_mode")
    if test_mode is None:
        raise Unreadable("the DEF has no test_mode port")
    gates = {name for name in used_cells
             if any(wiring.source(net)[0] == test_mode
                    for net in pins_by_direction(directions, wiring, name, "INPUT").values())}

    # Forward from the flip-flops through used cells, up to a gate
    frontier = [(net, name) for name in sorted(used_flops)
                for net in pins_by_direction(directions, wiring, name, "OUTPUT").values() if net]
    seen, reached, outside = set(), set(), []
    while frontier:
        net, origin = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in wiring.port_of:
            outside.append(f"port {wiring.port_of[net]} reads {net} of {origin} ahead of the test_mode gate")
        for inst, pin in wiring.loads.get(net, []):
            if inst in gates:
                reached.add(inst)
            elif inst not in used_cells:
                outside.append(f"{inst}/{pin} reads {net} of {origin} ahead of the test_mode gate")
            elif inst not in used_flops:
                outputs = pins_by_direction(directions, wiring, inst, "OUTPUT").values()
                frontier += [(other, origin) for other in outputs if other]

    if used_flops:
        measured = f"{len(reached)} reached, {len(outside)} reads outside"
    else:
        measured = "no used flip-flops"
    report.item("test_mode gate", measured, "used cells only, up to the gate",
                not outside and (bool(reached) or not used_flops))
    for name in sorted(reached):
        print(f"      {name} gates the used flip-flops with test_mode")
    if used_flops and not reached:
        print("      no used cell with a test_mode input reads the used flip-flops")
    for line in outside[:5]:
        print(f"      {line}")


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
        epilog="Exit status 0 when every target is met, 1 on a miss, 2 when an input can't be read "
               "or the list of used spares names something unknown.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--flow", required=True, help="folder of config.mk, fastroute.tcl and pdn.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lef"))
    parser.add_argument("--max-utilization", type=float, default=65.0)
    parser.add_argument("--keepout", type=float, default=4.0)
    parser.add_argument("--used-spares", help="spare cells and tie nets that a metal change takes, "
                                              "one 'cell NAME' or 'net NAME' a line")
    args = parser.parse_args()

    try:
        sizes, directions = read_lef(os.path.join(args.lef_dir, name) for name in KIT_LEFS)
        design = read_def(args.def_file)
        settings = read_settings(args.flow)
        core = core_of(design)
        used_cells, used_nets = read_used_spares(args.used_spares) if args.used_spares else (set(), set())
        check_used_names(design, used_cells, used_nets)
        used_flops = {name for name in used_cells if SPARE_NAME.match(name).group(3) in SPARE_FLOPS}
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
        wiring = Wiring(design)
        check_scan(wiring, report, used_flops)
        check_layers(design, settings, report)

        regions = regions_of(macros, core)
        clusters, strays = spare_clusters(design)
        check_spare_count(clusters, strays, report)
        check_spare_mix(clusters, wiring, report)
        centres = check_spare_regions(design, sizes, regions, clusters, report)
        check_spare_spread(design, macros, regions, centres, report)
        check_spare_ties(directions, wiring, clusters, report, used_cells)
        check_spares_fixed(design, clusters, report)
        if args.used_spares:
            check_used_cells(directions, wiring, used_cells, used_flops, used_nets, report)
            check_used_flops(directions, wiring, clusters, used_flops, report)
            check_test_mode_gate(directions, wiring, used_cells, used_flops, report)
        report_regions(design, sizes, macros, core)
    except (Unreadable, KeyError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    print(f"{report.misses} missed" if report.misses else "floorplan and scan targets met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
