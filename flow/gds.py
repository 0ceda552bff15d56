import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
# the lane level of the top's outline, given as lane_build
lane = os.path.abspath(lane_build)

# LEF paths are given whole: the technology file's own are taken from the DEF's folder, and a
# stream with missing LEFs loses its vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(sram, "gds", macro + ".gds") for macro in macros]
if design == "fdec":
    lef_files.append(os.path.join(lane, "views", "fdec_lane.lef"))
    layouts.append(os.path.join(lane, "final.gds"))

# the list is set whole: the configuration hands out a copy of it
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(design).cell_index()

# a macro missing from the LEFs is read as an empty cell, and its flipped instances land off by its size
unsized = sorted({instance.cell.name for instance in layout.cell(design).each_inst()
                  if instance.cell.bbox().empty() and not instance.cell.name.startswith("VIA_")})
if unsized:
    print("gds: no LEF for " + " ".join(unsized))
    sys.exit(1)

# cells of the DEF are emptied and filled from the kit's and the blocks' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))

# the SRAMs' bit-cell kit cells are drawn empty
empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("gds: cells without layout: " + " ".join(empty + orphans))
    sys.exit(1)
streamed.write(output)
print(f"gds: {output}, {streamed.cells()} cells")
