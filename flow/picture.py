# Picture of a DEF: macros, cell outlines and ports, without wires or the
# power grid. Run by: klayout -zz -r flow/picture.py -rd platform=DIR
# -rd def_in=FILE -rd out=FILE.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/" + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef", "fakeregfile_32x46.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_in, options, True)
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# macros on a layer of their own
macros = layout.layer(pya.LayerInfo(100, 0, "MACRO"))
for inst in top.each_inst():
    if inst.cell.name.startswith("fake"):
        top.shapes(macros).insert(inst.bbox())
view.add_missing_layers()
view.max_hier()

shown = {"OUTLINE": (0xb0b0b0, 1), "MACRO": (0x3060c0, 0), "M4.PIN": (0xd02020, 0), "M5.PIN": (0xd02020, 0)}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.source.split(" ")[0]
    props.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(out, 1200, 320)
