# Clock trees and timing repair

source flow/setup.tcl
source flow/report_stage.tcl
load_stage $build_dir/6_place.odb
set report $build_dir/reports/7_cts.rpt

# Build every tree
# Liberty's fanout limit of 8 holds for clock buffers too, so no leaf cluster
# has more than 8 sinks. The trees carry no non-default rule, because timing
# repair after the tree stops on one (ODB-0445).
puts "cts: building the clock trees"
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none

# Tap the SRAM clocks early
# The tree builder delays the SRAM clock pins to the registers' insertion
# with a chain of delay buffers. An SRAM's read path binds (5.0 to 5.6 ns
# clock to output) while its inputs have time to spare, so each SRAM clock
# pin moves to the net ahead of the first delay buffer on its way from the
# root, and the unloaded buffers go.
set block [ord::get_db_block]
foreach sram [insts_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set tap $net
        set upstream $net
        while {1} {
            set driver [$upstream getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set upstream [$input getNet]
            if {[string match delaybuf_* [[$driver getInst] getName]]} {
                set tap $upstream
            }
        }
        if {$tap ne $net} {
            puts "cts: [$sram getName]/[[$iterm getMTerm] getName] tapped from [$tap getName]"
            $iterm disconnect
            $iterm connect $tap
        }
    }
}

# Remove tree buffers left without a load
proc remove_unloaded_clock_buffers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(delaybuf|clkbuf)_} [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                set removed 1
            }
        }
    }
}
remove_unloaded_clock_buffers $block

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap each lane's core clock so that its registers meet the top's
if {$design eq "jte_top"} {
    source flow/lane_clock_tap.tcl
    tap_lane_clocks [lindex $corners 0]
    remove_unloaded_clock_buffers $block
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 400
    estimate_parasitics -placement
    pad_lane_clocks [lindex $corners 0]
    delay_top_registers [lindex $corners 0]
}
repair_clock_nets

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/7_cts_tree.rpt

# Read the constraints again: port delays now count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The SerDes inputs are timed from the lane clock pin, so hold repair puts
# the delay that the lane tree's insertion asks for on those inputs.
puts "cts: repairing setup"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
puts "cts: repairing hold"
repair_timing -hold -hold_margin 0.06

# Legalize the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage $report

save_stage 7_cts
