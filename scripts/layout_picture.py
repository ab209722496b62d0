# Layout picture of a placed level

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
]
for sram in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    lef_files.append(os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"))
# Views of hardened blocks, given as -rd lefs="..."
lef_files += [os.path.abspath(path) for path in globals().get("lefs", "").split()]

# Read the DEF with cell outlines, and the macros' own shapes
print(f"layout_picture: reading {layout}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_regions = False
config.produce_via_geometry = False
config.produce_lef_pins = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
database = view.cellview(index).layout()
view.max_hier()

# Colours by layer: cells and macros, blockages, grid straps
colours = {
    "OUTLINE": (0xc9d6df, 0x52616b, 1),
    "BLOCKAGE": (0xf4a261, 0xe76f51, 2),
    "Metal5": (0xb5838d, 0xb5838d, 0),
    "TopMetal1": (0x2a9d8f, 0x2a9d8f, 0),
}
view.clear_layers()
for layer_index in database.layer_indexes():
    info = database.get_info(layer_index)
    name = info.name
    if name not in colours:
        continue
    fill, frame, pattern = colours[name]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.source_cellview = index
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

# Save the picture
view.zoom_fit()
box = database.top_cell().dbbox()
view.save_image(out, 1200, int(1200 * box.height() / box.width()))
print(f"layout_picture: wrote {out}")
