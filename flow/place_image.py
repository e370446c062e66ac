# Placement picture
import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
colours = {
    "u_delay": 0x1f77b4, "u_echo": 0xff7f0e, "u_notch0": 0x2ca02c, "u_notch1": 0x98df8a,
    "u_rls": 0xd62728, "u_context": 0x9467bd, "u_residual": 0x8c564b, "u_apb": 0xe377c2,
    "other": 0xb0b0b0, "macro": 0x404040, "pin": 0x000000, "core": 0x000000, "die": 0x000000,
}

# Collect boxes by kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("place")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
count = 0
with open(boxes_file) as handle:
    for line in handle:
        kind, *coords = line.split()
        if kind not in layers:
            raise SystemExit(f"place_image: unknown kind {kind}")
        top.shapes(layers[kind]).insert(db.Box(*map(int, coords)))
        count += 1
if count < 3:
    raise SystemExit("place_image: no boxes")

# Draw each kind in its colour
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(colours).index(kind)}/0"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    # Draw outlines hollow and macros hatched
    props.dither_pattern = {"die": 1, "core": 1, "macro": 5}.get(kind, 0)
    props.name = kind
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png_file, 1600, 1000)
print(f"place_image: {count} boxes drawn into {png_file}")
