# Layout picture with the spare groups marked, from DEF and a spare list to PNG with KLayout
#   klayout -zz -r scripts/spare_image.py -rd def_file=X.def -rd spares=spares.txt -rd png_file=X.png
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_2048x39.lef",
)]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(index).layout()
top = layout.top_cell()

# group outlines: the box around each group's cells, 2 um wider on every side
groups = {}
with open(spares) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 5:
            raise SystemExit(f"spare_image: unreadable line: {line.strip()}")
        x, y = float(fields[3]), float(fields[4])
        box = groups.setdefault(fields[2], [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + 1.0), max(box[3], y + 0.27)
if not groups:
    raise SystemExit("spare_image: no spare cells in the list")

marker = layout.layer(pya.LayerInfo(1000, 0, "spare_groups"))
for x0, y0, x1, y1 in groups.values():
    top.shapes(marker).insert(pya.DBox(x0 - 2.0, y0 - 2.0, x1 + 2.0, y1 + 2.0))
view.add_missing_layers()

# The M5 to M9 grid would hide the cells, so only M1 to M4, the outlines and the markers are drawn.
for layer in view.each_layer():
    info = view.cellview(layer.cellview()).layout().get_info(layer.layer_index())
    if info.name.startswith(("M5", "M6", "M7", "M8", "M9", "V")):
        layer.visible = False
    if info.layer == 1000:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.width = 3
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = int(globals().get("image_width", "1200"))
view.save_image(png_file, width, width * 7 // 6)
print(f"spare_image: {len(groups)} groups marked in {png_file}")
