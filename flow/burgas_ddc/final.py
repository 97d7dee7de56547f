import os
import sys

import pya

design = "burgas_ddc"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
partition_views = os.path.abspath(os.environ["FLOW_PARTITION_VIEWS"])
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# routed top from its DEF, with the platform's layer map; no cell takes its geometry from LEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
def_options = technology.load_layout_options
lefdef = def_options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(platform, "lef", memory + ".lef") for memory in memories] + \
    [os.path.join(partition_views, "ddc_channel.lef")]
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False

layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], def_options)

# cell layouts: the kit's cells and memories, then the partition. The partition's copies of the kit's cells
# are skipped, so each cell is held once.
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
    [os.path.join(kit, "sg13g2_sram", "gds", memory + ".gds") for memory in memories] + \
    [os.path.abspath(os.environ["FINAL_PARTITION_GDS"])]
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    layout.read(path, gds_options)

# only the top and what it places are kept
top = layout.cell(design)
if top is None:
    print("final: no cell %s in the DEF" % design)
    sys.exit(1)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# every placed cell must have a layout
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
missing += sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
if missing:
    print("final: no layout for %s" % " ".join(missing))
    sys.exit(1)

layout.write(os.environ["FINAL_GDS"])
print("final: %s with %d cells" % (os.environ["FINAL_GDS"], len(list(top.called_cells())) + 1))
