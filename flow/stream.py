# GDS of a routed level

import os
import sys
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
sram_names = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
              "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Views of hardened blocks, given as -rd blocks="LEF:GDS ..."
blocks = [entry.split(":") for entry in globals().get("blocks", "").split()]

# Reader settings from the kit, with every path absolute
# The technology's LEF paths would otherwise count from the DEF's folder,
# and a GDS streamed from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(klayout_tech, "sg13g2.map")
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")] \
    + [os.path.join(srams, "lef", name + ".lef") for name in sram_names] \
    + [os.path.abspath(lef) for lef, gds in blocks]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
# Every macro becomes a placeholder that the GDS files below fill.
config.macro_resolution_mode = 2
options.lefdef_config = config

# Read the routed DEF
print(f"stream: reading {layout}")
main = pya.Layout()
main.read(layout, options)
top_name = main.top_cell().name

# Fill the cells from their GDS, hardened blocks first. A cell that is
# already drawn is kept, so the kit's cells inside a block are read once.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
gds_files = [os.path.abspath(gds) for lef, gds in blocks] + [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] \
    + [os.path.join(srams, "gds", name + ".gds") for name in sram_names]
for gds in gds_files:
    print(f"stream: merging {gds}")
    main.read(gds, gds_options)

# Copy the design's own tree, which leaves out unused kit cells
final = pya.Layout()
final.dbu = main.dbu
final.create_cell(top_name).copy_tree(main.cell(top_name))

# Every placed cell must have a drawing
empty = [cell.name for cell in final.each_cell() if cell.is_empty() or cell.is_ghost_cell()]
# Some SRAM bit-cell helpers are drawn empty in the kit's own GDS.
empty = [name for name in empty if not name.startswith("RM_IHPSG13_") or "_BITKIT_" not in name]
if empty:
    print(f"stream: cells without a drawing: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write no dates, so that the same layout gives the same file. Sign-off of
# the top accepts a lane as signed off only on the very GDS of its run, and a
# lane whose last stage ran again with no change broke that with a new date.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
final.write(out, options)
print(f"stream: wrote {out} ({final.cells()} cells)")
