# ==============================================================================
# unit_picture.py    PNG of a placed DEF, cells colored by unit
# ==============================================================================
# Run as: klayout -zz -r scripts/unit_picture.py -rd layout=FILE.def -rd png=FILE
#         [-rd width=2400] [-rd small=FILE] [-rd small_width=640] [-rd used=FILE]

import collections
import os
import re
import time

import pya

started = time.time()
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
width = int(width) if "width" in globals() else 2400
small = small if "small" in globals() else ""
small_width = int(small_width) if "small_width" in globals() else 640
used = used if "used" in globals() else ""

# ------------------------------------------------------------------------------
# Units and colors
# ------------------------------------------------------------------------------

UNITS = [
    # legend               color      top-level names
    ("FIFO, ingress",        "#e0a800", ("u_cdc_fifo", "u_ingress")),
    ("line-buffer capture",  "#1f77b4", ("u_linebuf",)),
    ("window",               "#2ca02c", ("u_window",)),
    ("search",               "#ff7f0e", ("u_search", "g_direction")),
    ("weighting",            "#d62728", ("u_weight",)),
    ("propagation",          "#9467bd", ("u_propagate",)),
    ("reconstruction",       "#17becf", ("u_reconstruct",)),
    ("egress",               "#e377c2", ("u_egress",)),
    ("spare cells",          "#000000", ()),
    ("control, other",       "#b4b4b4", ()),
]
# The spares that a metal change takes, from its list of used spares, are
# drawn as marks 30 um wide, since a single cell is below one pixel
USED_MARK = 30.0
used_names = set()
if used:
    UNITS.insert(len(UNITS) - 2, ("spares of the metal change", "#ff0000", ()))
    with open(used) as listing:
        used_names = {line.split()[1] for line in listing if line.startswith("cell ")}
OTHER = len(UNITS) - 1
SPARE = len(UNITS) - 2
USED = len(UNITS) - 3 if used else None
MACRO_FILL = "#f2f2f2"
DIE_FRAME = "#404040"
TEXT_COLOR = "#202020"

unit_of_top = {top: index for index, (_, _, tops) in enumerate(UNITS) for top in tops}

CLOCK_PINS = {"CLK", "GCLK", "A_CLK", "A_BIST_CLK"}
EXCLUDED_NET_PINS = CLOCK_PINS | {"RESET_B", "SCE"}
EXCLUDED_PINS = {"SCD"}
MAX_FANOUT = 32
REPAIR_NAME = re.compile(r"(rebuffer|fanout|hold|load_slew|max_cap|split|wire)\d+$")

# ------------------------------------------------------------------------------
# Cell sizes from the LEF
# ------------------------------------------------------------------------------

sizes = {}
classes = {}
inputs = collections.Counter()
for name in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"):
    macro = None
    with open(os.path.join(platform, "lef", name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro] += 1
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None

# ------------------------------------------------------------------------------
# DEF: die, components, net connections
# ------------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

scale = 1000
die = None
names = []
cell_types = []
places = []
index_of = {}
nets = []

section = None
net_open = False
with open(layout) as source:
    for line in source:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue

        if text.startswith("END "):
            section = None
            continue

        if section == "components":
            if text.startswith("- "):
                words = text.split(None, 3)
                index_of[words[1]] = len(names)
                names.append(words[1])
                cell_types.append(words[2])
                places.append(None)
            match = PLACEMENT.search(text)
            if match:
                places[-1] = (int(match.group(1)), int(match.group(2)), match.group(3))
            continue

        # Routing lines follow the connections and are skipped unread.
        if text.startswith("- "):
            nets.append([])
            net_open = True
            text = text.split(None, 2)[2] if text.count(" ") > 1 else ""
        if net_open:
            head, plus, _ = text.partition("+")
            nets[-1].extend(CONNECTION.findall(head))
            if plus or head.rstrip().endswith(";"):
                net_open = False

parsed = time.time()
if die is None or not any(places):
    raise RuntimeError("%s: no die area or no placed components" % layout)
missing = sorted({cell_type for cell_type in cell_types if cell_type not in sizes})
if missing:
    raise RuntimeError("%s: cells missing from the LEF: %s" % (layout, " ".join(missing)))

# ------------------------------------------------------------------------------
# Fixed classes
# ------------------------------------------------------------------------------

count = len(names)
unit = [None] * count
named = [False] * count
drawn = [True] * count
macro = [False] * count
repair = [False] * count
tie = [False] * count

for index, name in enumerate(names):
    kind = classes.get(cell_types[index], "CORE")
    if kind.startswith("BLOCK"):
        macro[index] = True
    elif kind != "CORE":
        drawn[index] = False
    elif not inputs[cell_types[index]]:
        tie[index] = True
    top = re.split(r"[.\[]", name.replace("\\", ""), maxsplit=1)[0]
    if top.startswith("spare_"):
        unit[index] = USED if name in used_names else SPARE
        named[index] = True
    elif top in unit_of_top:
        unit[index] = unit_of_top[top]
        named[index] = True
    elif top.startswith("u_"):
        unit[index] = OTHER
        named[index] = True
    elif REPAIR_NAME.match(name):
        repair[index] = True

# ------------------------------------------------------------------------------
# Signal graph
# ------------------------------------------------------------------------------

# Clock, reset and scan-enable nets are left out whole, and a cell that drives
# a clock net is clock tree, so clock gates do not join the unit of their enable.
clock_tree = [False] * count
neighbours = [[] for _ in range(count)]
for connections in nets:
    pins = {pin for _, pin in connections}
    if pins & CLOCK_PINS:
        for component, pin in connections:
            cell = index_of.get(component)
            if cell is not None and pin not in CLOCK_PINS:
                clock_tree[cell] = True
        continue
    if pins & EXCLUDED_NET_PINS:
        continue
    cells = [index_of[component] for component, pin in connections
             if component != "PIN" and pin not in EXCLUDED_PINS and component in index_of]
    cells = [cell for cell in set(cells) if drawn[cell]]
    if len(cells) < 2 or len(cells) > MAX_FANOUT + 1:
        continue
    for cell in cells:
        neighbours[cell].append(cells)

for cell in range(count):
    if clock_tree[cell]:
        unit[cell] = OTHER
        named[cell] = False

# ------------------------------------------------------------------------------
# Unit inference
# ------------------------------------------------------------------------------

# Gate colors are inferred. A cell without a unit name takes the unit held by
# most of its labelled neighbours on signal nets of fanout 32 or less, round
# after round out from the named cells, and keeps it. Clock, reset and
# scan-enable nets and scan data pins do not count, and cells never reached
# stay gray.
# The used spares of a metal change pass no unit on.
frontier = [cell for cell in range(count) if unit[cell] is not None and not (used and unit[cell] == USED)]
rounds = 0
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for cell in frontier:
        for members in neighbours[cell]:
            for other in members:
                if unit[other] is None:
                    votes[other][unit[cell]] += 1
    frontier = []
    for cell, tally in votes.items():
        best = max(tally.values())
        unit[cell] = min(label for label, value in tally.items() if value == best)
        frontier.append(cell)
    rounds += 1

# Repair buffers pass the vote on but are drawn gray, like tie cells.
shown = [unit[cell] for cell in range(count)]
for cell in range(count):
    if unit[cell] == SPARE or (used and unit[cell] == USED):
        continue
    if unit[cell] is None or clock_tree[cell] or repair[cell] or tie[cell]:
        shown[cell] = OTHER

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

logic = [cell for cell in range(count) if drawn[cell] and not macro[cell] and places[cell]]
table = [[0, 0] for _ in UNITS]
gray = collections.Counter()
for cell in logic:
    if clock_tree[cell]:
        gray["clock tree"] += 1
    elif repair[cell]:
        gray["repair buffers"] += 1
    elif tie[cell]:
        gray["tie cells"] += 1
    elif unit[cell] is None:
        gray["never reached"] += 1
    else:
        table[shown[cell]][0 if named[cell] else 1] += 1

print("%-16s %8s %8s %8s %8s" % ("unit", "color", "named", "inferred", "total"))
for (legend, color, _), (by_name, by_vote) in zip(UNITS, table):
    print("%-16s %8s %8d %8d %8d" % (legend, color, by_name, by_vote, by_name + by_vote))
for legend in ("clock tree", "repair buffers", "tie cells", "never reached"):
    print("%-16s %8s %8s %8s %8d" % (legend, UNITS[OTHER][1], "", "", gray[legend]))

total = len(logic)
by_vote = sum(row[1] for row in table)
print("%d cells, %d inferred (%.1f%%), %d vote rounds, %d nets read in %.1f s"
      % (total, by_vote, 100.0 * by_vote / max(1, total), rounds, len(nets), parsed - started))

# ------------------------------------------------------------------------------
# Layout of boxes
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 1.0 / scale
top = picture.create_cell("units")
unit_layers = [picture.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layers = [picture.layer(index + 101, 0) for index in range(len(UNITS))]
label_layer = picture.layer(200, 0)
die_layer = picture.layer(201, 0)
text_layer = picture.layer(202, 0)

for cell in range(count):
    if not drawn[cell] or places[cell] is None:
        continue
    x, y, orient = places[cell]
    w, h = (int(round(size * scale)) for size in sizes[cell_types[cell]])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.Box(x, y, x + w, y + h)
    top.shapes(macro_layers[shown[cell]] if macro[cell] else unit_layers[shown[cell]]).insert(box)

# Marks of the used spares, on top of every other cell
mark_layer = picture.layer(len(UNITS) + 1, 0)
if used:
    half = int(USED_MARK * scale / 2)
    for cell in range(count):
        if shown[cell] == USED and places[cell] is not None:
            x, y, _ = places[cell]
            top.shapes(mark_layer).insert(pya.Box(x - half, y - half, x + half, y + half))

x0, y0, x1, y1 = die
top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))

# ------------------------------------------------------------------------------
# Legend below the die
# ------------------------------------------------------------------------------

# Entries run left to right and wrap at the die width.
letter = (x1 - x0) / 48.0
generator = pya.TextGenerator.default_generator()
left, line = x0, 0
for index, (legend, _, _) in enumerate(UNITS):
    label = generator.text(legend, picture.dbu, letter * picture.dbu)
    right = left + 1.5 * letter + label.bbox().right
    if right > x1 and left > x0:
        left, line = x0, line + 1
        right = left + 1.5 * letter + label.bbox().right
    base = y0 - (1.8 + 1.6 * line) * letter
    top.shapes(unit_layers[index]).insert(pya.Box(int(left), int(base), int(left + letter), int(base + letter)))
    top.shapes(text_layer).insert(label.moved(int(left + 1.5 * letter), int(base)))
    left = right + 2.5 * letter

# ------------------------------------------------------------------------------
# Macro names
# ------------------------------------------------------------------------------

for cell in range(count):
    if macro[cell] and places[cell]:
        path = names[cell].replace("\\", "").split(".")
        label = ".".join(path[1:-1]) or names[cell]
        x, y, _ = places[cell]
        shape = generator.text(label, picture.dbu, 0.6 * letter * picture.dbu)
        top.shapes(label_layer).insert(shape.moved(int(x + letter), int(y + letter)))

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def add_layer(layer, fill, frame, pattern, line_width):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    return view.insert_layer(view.end_layers(), properties)


add_layer(die_layer, "#ffffff", DIE_FRAME, 1, 1)
for layer, (_, color, _) in zip(macro_layers, UNITS):
    add_layer(layer, MACRO_FILL, color, 0, 2)

# Gray goes in first, so that units win the pixels they share with it.
for index in [OTHER] + list(range(OTHER)):
    add_layer(unit_layers[index], UNITS[index][1], UNITS[index][1], 0, 1)
if used:
    add_layer(mark_layer, UNITS[USED][1], "#000000", 0, 1)
add_layer(text_layer, TEXT_COLOR, TEXT_COLOR, 0, 0)
labels = add_layer(label_layer, TEXT_COLOR, TEXT_COLOR, 0, 0)

view.max_hier()
frame = top.dbbox().enlarged(letter * picture.dbu * 0.5)
view.zoom_box(frame)
# Macro names are left out of the small picture, where they cannot be read.
for name, pixels in ((png, width), (small, small_width)):
    if name:
        labels.visible = pixels >= 1600
        height = max(1, int(pixels * frame.height() / frame.width()))
        view.save_image_with_options(name, pixels, height, 0, 3, 0, frame, False)
        print("wrote %s, %d x %d" % (name, pixels, height))
print("time %.1f s" % (time.time() - started))
