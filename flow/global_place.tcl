# Global placement

source flow/setup.tcl
load_stage $build_dir/4_pdn.odb

# Spread for the target utilization, timing-driven
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# One tie cell beside each load. This waits for placement, because a tie
# placed at the floorplan sits off the rows and fails the grid check.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Stitch the chains again in placement order
source flow/scan_chains.tcl
stitch_level $design 1

# Supplies of the new buffers and ties
global_connect

report_design_area
save_stage 5_gplace
