# ----------------------------------------------------------------------------
# merge_gds.py    GDS of the routed DEF with the cells' layouts
# ----------------------------------------------------------------------------
#
# klayout -zz -r flow/merge_gds.py -rd def=IN.def -rd gds=OUT.gds

import glob
import os

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
cell_gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# Layer map and reader settings
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = cell_gds_files
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file := globals()["def"], options)

# Cells without a layout stay empty, as the kit ships no GDS of the macro
empty = []
for cell in layout.each_cell():
    if cell.is_leaf() and cell.is_empty() and not cell.is_top():
        empty.append(cell.name)
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit("cells without a layout: " + " ".join(sorted(unexpected)))

top = layout.top_cells()
if len(top) != 1:
    raise SystemExit("expected one top cell, found %d" % len(top))
layout.write(globals()["gds"])
print("merged %s into %s, %d cells, empty: %s" % (def_file, globals()["gds"], layout.cells(), " ".join(sorted(set(empty)))))
