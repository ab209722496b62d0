# Scan flop replacement

source flow/setup.tcl
load_stage $build_dir/2_floorplan.odb

# Swap every flop for its scan twin. This must run before the power grid,
# because scan_replace crashes on IHP once the grid exists.
scan_replace

# Test enables
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set replaced 0
foreach flop [insts_of sg13g2_sdf*] {
    [$flop findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan flops: $replaced"

# Stop on a flop left without a twin
set plain [llength [insts_of sg13g2_df*]]
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

# Stitch chains in name order for now. They are stitched again by location
# after global placement.
source flow/scan_chains.tcl
stitch_level $design 0

save_stage 3_scan
