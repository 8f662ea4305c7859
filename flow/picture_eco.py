# Picture of an ECO: the block's outline, macros and cells in grey, and the
# routed wires of the nets that the ECO made (red) or touched (blue)
import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--nets", required=True, help="table of the ECO's nets, one name first on each line")
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

# nets of the ECO: new ones are named eco_*, the rest existed before
eco_nets = set()
with open(arguments.nets) as table:
    for line in table:
        words = line.split()
        if words and words[0] != "net":
            eco_nets.add(words[0])
if not eco_nets:
    raise SystemExit(f"picture_eco: {arguments.nets} names no net")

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

# components, and the routed segments of the ECO's nets
die = None
dbu = 1000.0
components = []
segments = {}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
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
            section = None
            net = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                components.append((match.group(1), match.group(2), db.DBox(x, y, x + width, y + height)))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "") if words[1].replace("\\", "") in eco_nets else None
                continue
            if net is None:
                continue
            # a wire runs from point to point on the layer named after ROUTED or NEW
            text = line.replace("+ ROUTED", "NEW")
            for piece in text.split("NEW")[1:]:
                layer = piece.split()[0]
                previous = None
                for x, y in point.findall(piece):
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        if current != previous:
                            segments.setdefault(net, []).append((layer, previous, current))
                    previous = current

missing = sorted(name for name in eco_nets if name not in segments)
if die is None or not components:
    raise SystemExit(f"picture_eco: no die or no component in {arguments.def_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
new_layer = layout.layer(4, 0)
old_layer = layout.layer(5, 0)
outline_layer = layout.layer(6, 0)
label_layer = layout.layer(7, 0)

top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                           db.DPoint(die.left, die.top), die.p1], 0.3))
for name, master, box in components:
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(box)
    elif name.startswith("spare_slice"):
        top.shapes(spare_layer).insert(box.enlarged(1.0, 1.0))
    else:
        top.shapes(cell_layer).insert(box)
for name, pieces in segments.items():
    layer = new_layer if name.startswith("eco_") else old_layer
    for metal, start, end in pieces:
        top.shapes(layer).insert(db.DPath([db.DPoint(start[0] / dbu, start[1] / dbu),
                                           db.DPoint(end[0] / dbu, end[1] / dbu)], 0.6))


def label(text, height, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    bounds = region.bbox()
    shift = db.Trans(int(round(x / layout.dbu - bounds.center().x)), int(round(y / layout.dbu - bounds.center().y)))
    top.shapes(label_layer).insert(region.transformed(shift))


for slice_index in range(4):
    boxes = [box for name, master, box in components if name.startswith(f"spare_slice{slice_index}_")]
    if boxes:
        centre = boxes[0].center()
        label(f"spares {slice_index}", 2.0, centre.x, centre.y - 4.0)
if arguments.title:
    label(arguments.title, 2.4, die.center().x, die.top + 2.5)
label("red: nets the ECO made, blue: nets it touched, black boxes: spare groups", 2.0,
      die.center().x, die.bottom - 2.5)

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


show(cell_layer, 0xdddddd, 0)
show(macro_layer, 0xffffff, 0, frame=0x999999, width=1)
show(old_layer, 0x1f4fd0, 0)
show(new_layer, 0xd01f1f, 0)
show(spare_layer, 0x000000, 1, width=2)
show(outline_layer, 0x000000, 0)
show(label_layer, 0x000000, 0)

box = db.DBox(die.left - 2, die.bottom - 5, die.right + 2, die.top + 5)
height = int(round(arguments.width * box.height() / box.width()))
view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, box, False)
print(f"picture_eco: {len(segments)} of {len(eco_nets)} nets drawn, "
      f"{sum(len(pieces) for pieces in segments.values())} wire segments")
if missing:
    print(f"picture_eco: no routed wire found for {', '.join(missing)}")
