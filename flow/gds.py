import os
import re
import sys

import pya

# INPUTS
# Run as klayout -zz -r flow/gds.py -rd level=LEVEL -rd out_dir=DIR, with FLOW_HOME set.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = level  # noqa: F821 (set by -rd)
folder = out_dir  # noqa: F821 (set by -rd)
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
)]
# The top reads the partitions' abstracts for the DEF and takes their layout from their own GDS.
partitions = ["vmac_lane", "vmac_readout"] if design == "vmac" else []
build = os.path.dirname(os.path.abspath(folder))
lef_files += [os.path.join(build, name, "views", name + ".lef") for name in partitions]
partition_gds = [os.path.join(build, name, "6_final.gds") for name in partitions]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
# The SRAM macros ship a LEF abstract and no layout, so their cells stay empty and are read as black boxes.
empty_allowed = re.compile(r"fake(ram|regfile).*")

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given in full, because the technology file's own paths count from the DEF's folder
# and a DEF streamed from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(os.path.join(folder, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts that the DEF reader made for the cells are cleared and filled from the kit's GDS. Vias keep
# the geometry that the reader gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
# A partition's GDS holds the kit's cells again, with the same layout; each cell that it brings replaces
# the one of that name, so that nothing is drawn twice.
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in partition_gds:
    layout.read(path, partition_options)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(top_index))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_allowed.fullmatch(cell.name):
            print(f"gds.py: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds.py: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds.py: error: {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)
# Without timestamps the same layout gives the same bytes, so that a rebuild leaves the GDS unchanged.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(os.path.join(folder, "6_final.gds"), save_options)
