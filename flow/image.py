import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
if design == "fdec":
    lefdef.lef_files += [os.path.abspath(os.path.join(lane_build, "views", "fdec_lane.lef"))]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.path.join(build, stage + ".def"), options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))

# block outlines drawn, TopMetal2 combs left out so that the placement shows
outline = pya.LayerPropertiesNode()
outline.source = "235/0"
outline.frame_color = 0x000000
outline.fill_color = 0xd0d0d0
outline.dither_pattern = 1
outline.width = 2
view.insert_layer(view.end_layers(), outline)
layers = view.begin_layers()
while not layers.at_end():
    if layers.current().source_layer == 134:
        layers.current().visible = False
    layers.next()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "true")
view.set_config("min-inst-label-size", "100000")

box = view.active_cellview().cell.dbbox()
width = 800
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(output, width, height)
