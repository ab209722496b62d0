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

# A buffer beside each SRAM clock pin
# An early tap sits on a long upper branch of the tree, whose slew is over
# the SRAM's own limit at its pin (0.512 ns against 0.476 at the slow corner
# in lane run 11).
set count 0
foreach sram [insts_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
        if {[$iterm getNet] eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list "[$sram getName]/[[$iterm getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_$count -net_name sram_clock_$count
        incr count
    }
}
puts "cts: $count SRAM clock pins buffered"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/lane_clock_tap.tcl

# Lane clock insertion
# The lane clock tree is designed for 1.4 ns at the slow corner. The tree
# builder gives about 0.93 ns, which in shift mode, with one test clock on
# both clock ports, leaves the lane clock's port registers 1.27 ns before the
# mean of the partition's port registers (at most 1.2 ns; lane run 11), so
# the whole lane tree is delayed at its root.
if {$design eq "jte_lane"} {
    delay_clock_tree lane_clk 1.4 [lindex $corners 0]
}

# Tap each lane's core clock so that its registers meet the top's
if {$design eq "jte_top"} {
    tap_lane_clocks [lindex $corners 0]
    remove_unloaded_clock_buffers $block
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 400
    estimate_parasitics -placement
    pad_lane_clocks [lindex $corners 0]
    delay_top_registers [lindex $corners 0]

    # Ring and lane clocks against the core tree
    # In shift mode one test clock reaches every clock port, and port
    # registers may sit at most 1.2 ns from their mean, which the core tree's
    # 3.4 ns sets (top run 2: ring registers at 0.94 ns, 2.34 ns early). The
    # ring tree is delayed at its root to just before the core registers.
    # Each lane clock pin is delayed so that the lane's registers come 0.9 ns
    # before the core registers, or at 2.5 ns, which keeps the lane clock
    # insertion under its 2.7 ns limit.
    set core_mean [top_register_mean core_clk [lindex $corners 0]]
    delay_clock_tree ring_clk [expr {$core_mean - 0.3}] [lindex $corners 0]
    pad_lane_clock_pins [expr {min($core_mean - 0.9, 2.5)}] [lindex $corners 0]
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
