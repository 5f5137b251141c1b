import os
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]
lef_files = [
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(pdk, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

# def and lef
# The LEF files are given with full paths, because the technology's own list counts from the
# folder of the DEF, and a LEF that is not found loses its vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()

# cell and macro views
# The DEF leaves each master as an empty cell, which the kit's GDS then fills.
empty = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

missing = sorted(name for name in empty if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    print("merge: no layout for " + " ".join(missing))
    sys.exit(1)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(output_gds)
print("merge: %s with %d masters, top %s" % (output_gds, len(empty), top.name))
