# Congestion picture of a globally routed level

import os
import re
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
]
for sram in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    lef_files.append(os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"))
lef_files += [os.path.abspath(path) for path in globals().get("lefs", "").split()]

# Read the DEF with cell outlines and placement blockages
print(f"congestion_picture: reading {layout}")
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
database = view.cellview(index).layout()
top = database.top_cell()
view.max_hier()

# Mark every global-routing cell left with overflow
overflow_layer = database.layer(pya.LayerInfo("OVERFLOW"))
count = 0
if os.path.exists(markers):
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(markers) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                top.shapes(overflow_layer).insert(pya.DBox(x0, y0, x1, y1))
                count += 1
print(f"congestion_picture: {count} cells with overflow")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
layers = {database.get_info(index).name: index for index in database.layer_indexes()}
for name, fill, frame, pattern in (("OUTLINE", 0xd9e2ec, 0x829ab1, 1), ("BLOCKAGE", 0xf4a261, 0xe76f51, 2),
                                   ("OVERFLOW", 0xd62828, 0xd62828, 0)):
    if name not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = index
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = top.dbbox()
view.save_image(out, 1200, int(1200 * box.height() / box.width()))
print(f"congestion_picture: wrote {out}")
