# Picture of the final GDS: metal layers, the macros and the outline, for the
# whole block and one zoomed window. Run by: klayout -zz -r flow/picture_gds.py
# -rd gds_in=FILE -rd out=FILE.png -rd zoom_out=FILE.png
import pya

view = pya.LayoutView()
view.load_layout(gds_in, False)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# GDS layer number: name, colour, dither (0 solid, 1 hollow, 5 sparse)
shown = {
    100: ("outline", 0x404040, 1),
    19: ("M1", 0x5080c0, 5),
    20: ("M2", 0x40a040, 5),
    30: ("M3", 0xc06040, 5),
    40: ("M4", 0x9050c0, 5),
    50: ("M5", 0x30a0a0, 5),
    60: ("M6", 0xc0a020, 5),
    70: ("M7", 0xd04080, 1),
    80: ("M8", 0x808080, 1),
    90: ("M9", 0x202020, 1),
}
layout = view.active_cellview().layout()
view.clear_layers()
for number, (name, colour, dither) in shown.items():
    index = layout.find_layer(pya.LayerInfo(number, 0))
    if index is None:
        raise RuntimeError("picture_gds.py: no layer %d/0 (%s) in %s" % (number, name, gds_in))
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 2400, 640)

# a 30 x 15 um window at the south edge of the middle, where payload macros meet the logic
box = view.active_cellview().cell.dbbox()
middle = (box.left + box.right) / 2
view.zoom_box(pya.DBox(middle - 15, 0, middle + 15, 15))
view.save_image(zoom_out, 1400, 700)
