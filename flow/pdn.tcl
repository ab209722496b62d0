# Power grid

source flow/setup.tcl
load_stage $build_dir/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps sit at the same die x positions in every lane, and the
# top continues them, because lane plus channel is exactly 12 pitches.
# lane_strap_x is the centre of the first strap (VSS) from the lane's west
# edge, which puts the 23 straps of a lane symmetric in its width.
set strap_pitch 75.6
set strap_width 3.6
set lane_strap_x 22.8
set core_x0 [ord::dbu_to_microns [[ord::get_db_core] xMin]]
if {$design eq "jte_lane"} {
    set strap_x $lane_strap_x
} else {
    set strap_x [expr {$::env(LANE_X0) + $lane_strap_x}]
}
set strap_offset [expr {fmod($strap_x - $core_x0 + 10 * $strap_pitch, $strap_pitch)}]
puts [format "TopMetal1 straps every %.1f um from x = %.2f um" $strap_pitch $strap_x]

# Cell rows and TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the lane's cell rows
# A Metal5 strap that lies on a rail of its own net takes that rail's via
# stack to TopMetal1 away, and pdngen then stops (PDN-0179). Each strap is
# therefore centred between two rails, one and a half rows above the core's
# edge, and the other net's strap sits an odd number of rows (9) higher.
if {$design eq "jte_lane"} {
    set row_height 3.78
    set metal5_width 1.8
    add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $strap_pitch \
        -offset [expr {1.5 * $row_height}] -spacing [expr {9 * $row_height - $metal5_width}]
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# SRAMs: Metal5 straps across their Metal4 supply pins, which lie in a band
# 47 um deep along the pin edge, so the pitch keeps at least two straps of
# each net over that band.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Join each lane's TopMetal1 supply pins to the top's straps above and below
# them. pdngen keeps its straps a spacing away from the lanes, so each pin
# gets a strap of its own width that runs past that gap at both ends.
if {$design eq "jte_top"} {
    set block [ord::get_db_block]
    set top_layer [[ord::get_db_tech] findLayer TopMetal1]
    set reach [ord::microns_to_dbu 6.0]
    foreach lane [insts_of jte_lane] {
        lassign [$lane getOrigin] origin_x origin_y
        foreach iterm [$lane getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $top_layer} {
                        continue
                    }
                    odb::dbSBox_create $wire $top_layer [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin] - $reach}] \
                        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax] + $reach}] STRIPE
                }
            }
        }
    }
}

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_pdn
