# Routed layout picture
import os
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeram7_64x256.lef", "fakeram_256x64.lef"]
colours = {
    "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd,
    "M6": 0xff7f0e, "M7": 0x17becf,
}

# Read the DEF with the kit's LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, name) for name in lefs]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
layout = db.Layout()
layout.read(def_file, options)
if layout.top_cell() is None:
    raise SystemExit(f"route_image: nothing read from {def_file}")

# Find the signal wires of each metal and the cell outlines; the supply grid is left out
shown = {}
for index in layout.layer_indexes():
    names = (layout.get_info(index).name or "").split(";")
    for name in names:
        if name in colours or name == "OUTLINE":
            shown.setdefault(name, []).append(index)
            break
if not any(metal in shown for metal in colours):
    raise SystemExit("route_image: no metal layers found")

# Draw signal metals bottom up over the cell outlines
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in ["OUTLINE"] + list(colours):
    for index in shown.get(name, []):
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
        colour = colours.get(name, 0xd0d0d0)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name == "OUTLINE" else 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(png_file, 1800, 1200)
print(f"route_image: {len(shown)} layer groups drawn into {png_file}")
