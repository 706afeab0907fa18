# Final GDS of bolgatanga, streamed with KLayout from the routed DEF and the kit's cell GDS
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
top_name = "bolgatanga"

# The technology's LEF paths would count from the DEF's folder, so the vias would be lost with
# only a warning. Every LEF is named here by its full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_2048x39.lef",
)]
options.lefdef_config.read_lef_with_def = False

# routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cell views come from the kit's GDS, so the abstracts from LEF are emptied first. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = sorted(name for name in os.listdir(gds_dir) if name.endswith(".gds"))
for name in cell_gds:
    layout.read(os.path.join(gds_dir, name))

# Only the top and what it places go into the stream, cells kept as instances.
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# The platform ships no GDS for the fakeram macros, so they stay empty cells (black boxes).
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            print(f"black box: {cell.name}")
        else:
            print(f"error: {cell.name} has no GDS view")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# The library's creation and modification times are written as zero, so two writes of one DEF give
# one checksum and the hand-off manifest can be repeated.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
