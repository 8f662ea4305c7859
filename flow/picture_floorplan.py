# Floorplan picture of the final DEF: cells coloured by slice and unit, macros
# outlined and labelled, no wires
import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

# cell sizes
sizes = {}
for path in sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None

# components and nets of the DEF
# A net's connections are the ( instance pin ) pairs before its first '+'.
die = None
dbu = 1000.0
components = {}
nets = []
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
section = None
net = None
with open(arguments.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "NETS":
                break
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-":
                statement = []
            statement.extend(words)
            if statement[-1] == ";" and "(" in statement:
                where = statement.index("(")
                components[statement[1].replace("\\", "")] = (
                    statement[2], float(statement[where + 1]) / dbu, float(statement[where + 2]) / dbu,
                    statement[where + 4])
        else:
            if words[0] == "-":
                net = []
                nets.append(net)
            if net is not None:
                text = line.split("+", 1)[0]
                net.extend(instance.replace("\\", "") for instance, pin in pair.findall(text)
                           if instance != "PIN" and pin not in ("CLK", "SE", "SI"))
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
if die is None or not components or not nets:
    raise SystemExit("picture_floorplan.py: no die, components or nets in %s" % arguments.def_file)

# units by instance name
# Only registers and macros keep their RTL name after synthesis. Every other
# cell takes the unit of the nearest named cell over signal nets, with clock,
# scan and high-fanout nets left out, so the colours show where each unit's
# logic was placed. Buffers that only drive high-fanout nets stay grey.
slice_units = {"u_subqueue": "sub-queue", "u_reinsert": "re-insertion", "u_bank_pair": "bank pair"}
top_units = {"u_dispatch": "dispatch", "u_scoreboard": "scoreboard", "u_control": "control",
             "u_checkpoint": "control", "u_core_reset_sync": "control", "u_axi_reset_sync": "control"}
clock_prefixes = ("clkbuf_", "macro_clock_tap_", "axi_clk_delay")
skipped_prefixes = ("FILLER_", "TAP_", "PHY_EDGE_")


# The registers of a slice outside its three units are the bus copies and
# flags next to the sub-queue and the MBIST bus stage next to the banks.
def unit_of(name):
    if name.startswith(clock_prefixes):
        return "clock tree"
    match = re.match(r"g_slice\[(\d+)\]\.u_slice\.(\w+)", name)
    if match:
        unit = slice_units.get(match.group(2))
        if unit is None:
            unit = "bank pair" if match.group(2) == "bist" else "sub-queue"
        return "slice %s %s" % (match.group(1), unit)
    return top_units.get(name.split(".")[0])


units = {}
for name in components:
    if not name.startswith(skipped_prefixes):
        units[name] = unit_of(name)

neighbours = collections.defaultdict(list)
for net in nets:
    if 2 <= len(net) <= 24:
        for name in net:
            neighbours[name].append(net)

frontier = [name for name, unit in units.items() if unit and unit != "clock tree"]
while frontier:
    reached = collections.defaultdict(collections.Counter)
    for name in frontier:
        for net in neighbours[name]:
            for other in net:
                if other in units and units[other] is None:
                    reached[other][units[name]] += 1
    frontier = []
    for name, votes in reached.items():
        units[name] = votes.most_common(1)[0][0]
        frontier.append(name)

# colours
# Hue by slice, shade by unit within it, and warm colours for the units at
# the top of the block.
slice_hues = [(0x1f, 0x5f, 0xbf), (0x2a, 0x9d, 0x3a), (0xd0, 0x6a, 0x10), (0x86, 0x3d, 0xb8)]
shades = {"sub-queue": 1.0, "re-insertion": 0.62, "bank pair": 0.32}


def lighter(rgb, amount):
    red, green, blue = (int(value + (255 - value) * (1.0 - amount)) for value in rgb)
    return (red << 16) | (green << 8) | blue


colours = {}
for index, hue in enumerate(slice_hues):
    for unit, amount in shades.items():
        colours["slice %d %s" % (index, unit)] = lighter(hue, amount)
colours.update({"dispatch": 0xc8283c, "scoreboard": 0xe0b000, "control": 0x6b4a2b,
                "clock tree": 0x303030, None: 0xc8c8c8})

# layout of boxes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}
for number, unit in enumerate(colours, start=1):
    layers[unit] = layout.layer(number, 0)
outline_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
label_layer = layout.layer(102, 0)

macro_kinds = {"fakeram7_128x64": "slice buffer 128x64", "fakeregfile_32x46": "payload 32x46",
               "fakeregfile_64x64": "payload 64x64"}
macros = []
missing = set()
for name, (master, x, y, orientation) in components.items():
    if name.startswith(skipped_prefixes):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orientation.lstrip("F") in ("E", "W"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master in macro_kinds:
        macros.append((box, macro_kinds[master]))
    else:
        top.shapes(layers[units.get(name)]).insert(box)
if missing:
    raise SystemExit("picture_floorplan.py: no LEF size for %s" % ", ".join(sorted(missing)))

top.shapes(outline_layer).insert(die)

font = db.TextGenerator.default_generator()


def label(text, height, x, y, rotate=False, left=False):
    shape = font.text(text, layout.dbu, height)
    if rotate:
        shape.transform(db.Trans(db.Trans.R90))
    box = shape.bbox()
    anchor = box.left if left else box.center().x
    shape.move(int(round(x / layout.dbu)) - anchor, int(round(y / layout.dbu)) - box.center().y)
    top.shapes(label_layer).insert(shape)


# macros with their kind, written across the wide ones and up the narrow ones
for box, kind in macros:
    top.shapes(macro_layer).insert(box)
    centre = box.center()
    if box.width() > box.height() * 0.5:
        first, second = kind.rsplit(" ", 1)
        label(first, 2.0, centre.x, centre.y + 1.6)
        label(second, 2.0, centre.x, centre.y - 1.6)
    else:
        label(kind, 1.8, centre.x, centre.y, rotate=True)

# legend under the die
row_height = 3.6
swatch = 2.8
legend_top = die.bottom - 3.0
columns = [("slice %d" % index, ["slice %d %s" % (index, unit) for unit in shades]) for index in range(4)]
columns.append(("block", ["dispatch", "scoreboard", "control", "clock tree", None]))
column_width = die.width() / len(columns)
names = {None: "fanout trees, other", "control": "AXI, registers, MBIST"}
for column, (heading, keys) in enumerate(columns):
    x = die.left + column * column_width
    label(heading, 2.4, x, legend_top - 1.2, left=True)
    for row, key in enumerate(keys):
        y = legend_top - 2.8 - (row + 1) * row_height
        top.shapes(layers[key]).insert(db.DBox(x, y, x + swatch, y + swatch))
        if key in names:
            text = names[key]
        else:
            text = key.split(" ", 2)[-1] if key.startswith("slice") else key
        label(text, 2.2, x + swatch + 1.2, y + swatch / 2, left=True)
if arguments.title:
    label(arguments.title, 2.4, die.center().x, die.top + 2.5)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, colour, dither, frame=None, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layer).layer
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for unit, layer in layers.items():
    show(layer, colours[unit], 0)
show(outline_layer, 0x000000, 1, width=2)
show(macro_layer, 0xffffff, 0, frame=0x000000, width=2)
show(label_layer, 0x000000, 0)

box = db.DBox(die.left - 2, legend_top - 3.0 - 6 * row_height, die.right + 2, die.top + 5)
height = int(round(arguments.width * box.height() / box.width()))
view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, box, False)

counts = collections.Counter(units.values())
for unit in colours:
    print("%-26s %7d cells" % (names.get(unit, unit), counts.get(unit, 0)))
