# Delay cells for hold misses that timing repair leaves

# The lane runs this step in shift mode, which its timing repair does not
# see after the clock tree: lane run 18 missed shift hold at the fast corner
# by 0.030 ns from scan_in[2] to u_rx.serdes_word[6]/SCD in sign-off's
# extraction.

# The top runs it in both modes, functional first and then shift on a new
# extraction (SDC names the mode's constraints). The sign-off of attempt A3
# of the strip's redesign missed shift-mode hold at the fast corner by
# 0.607 ns from ring_in_data[1] to u_ring.in_data[1]/D, and by 0.016 ns at
# the output scan_out[8], which the functional pass cannot see. An output
# port that misses hold gets its delay cells in front of the port.

# At the top, the ports in front of lane pins keep no buffer. On top run 5
# the second ECO round saw hold -0.138 ns at u_lane0/scan_in[2] on the
# extracted route, and repair_timing ended without a change, reporting the
# path met on its own estimate. Each endpoint that still misses hold on the
# extracted parasitics, and has setup to spare, gets delay cells in front of
# its pin, one at a time, until its hold is met with 0.05 ns margin. Cells
# that are not new stay where they are, and only the touched nets are routed
# again.
source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage $build_dir/9_eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $build_dir/reports/9_eco.rpt
foreach corner_name {slow_1p08V_125C fast_1p32V_m40C} {
    read_spef -corner $corner_name $build_dir/9_eco_$corner_name.spef
}
read_timing_constraints
set_propagated_clock [all_clocks]

proc endpoint_slack {pin side} {
    if {[get_property $pin is_port]} {
        set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

set mode [file rootname [file tail $::env(SDC)]]
report_line $report "eco: hold repair in [lindex [split $mode _] end] mode"
# Cells of the top's shift pass get names of their own
set prefix hold_delay_
if {$design eq "jte_top" && [string match *_shift $mode]} {
    set prefix hold_delay_shift_
}
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend misses [get_full_name $pin]
}
# Lane pins at the top are taken below the repair margin as well, since the
# lane's views read hold at its pins more optimistically than the flat
# netlist: top run 19 read +0.001 ns at u_lane3/scan_in[0] on the views and
# -0.020 ns (func) and -0.028 ns (shift) at the register behind it in the
# flat check.
if {$design eq "jte_top"} {
    foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 100 -endpoint_path_count 1] {
        set pin_name [get_full_name [get_property $path endpoint]]
        if {[string match u_lane*/* $pin_name]} {
            lappend misses $pin_name
        }
    }
}
set misses [lsort -unique $misses]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set added {}
global_route -start_incremental
# Load the saved global routes into the router, as the ECO rounds do
# (record of RSZ-0074): a new session holds none until grt::have_routes loads
# them from the saved guides.
if {![grt::have_routes]} {
    error "eco_hold: 9_eco.odb holds no complete, uncongested global route"
}
foreach pin_name $misses {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports $pin_name]
    }
    for {set count 0} {$count < 4} {incr count} {
        set hold [endpoint_slack $pin min]
        set setup [endpoint_slack $pin max]
        report_line $report [format "eco: hold %s %.3f ns, setup %.3f ns" $pin_name $hold $setup]
        if {$hold >= 0.05 || $setup < 1.0} {
            break
        }
        set name $prefix[llength $added]
        # The delay cell goes beside the net's driver: the endpoint is often
        # a lane pin, inside the lane, and legalization from there moved the
        # first such cell 1 mm away (top run 5).
        set iterm [$block findITerm $pin_name]
        set net NULL
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        } elseif {[get_property $pin is_port]} {
            set net [[$block findBTerm [get_full_name $pin]] getNet]
        }
        set location {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        set location [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                    }
                }
            }
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin {*}$location \
            -buffer_name $name -net_name $name
        lappend added $name
    }
}
report_line $report "eco: [llength $added] delay cells for hold added"

if {[llength $added] > 0} {
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    # The nets of the new cells and the nets that lost the pins are routed again.
    # insert_buffer appends a number to the name that it is given.
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # The touched nets get global routes before detailed routing: without
    # them the first delay cell's net stayed open (top run 5).
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1

} else {
    global_route -end_incremental
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Repair antennas after the last change
# This is the last step that routes, so whatever it finds is repaired here,
# whether or not delay cells were added. In lane run 18 the route of the
# first shift-mode delay cell left one antenna violation, and in attempt A3
# of the strip's redesign one violation (Metal2, ratio 368.74 against 200 at
# a wire buffer's input) outlived the ECO's rounds, whose later rounds tried
# only jumpers. Diodes come first here, with a growing margin, and jumpers
# only after three rounds of them.
set routed [expr {[llength $added] > 0}]
for {set round 1} {$round <= 5} {incr round} {
    check_antennas -report_file $build_dir/reports/9_eco_hold_antenna.rpt
    set violations [ant::antenna_violation_count]
    report_line $report "eco: antenna round $round, $violations violations"
    if {$violations == 0} {
        break
    }
    if {$round <= 3} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin [expr {10 + 10 * $round}]
    } else {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -jumper_only
    }
    detailed_placement
    global_connect
    detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set routed 1
}
if {$routed} {
    set markers 0
    if {[file exists $build_dir/reports/9_eco_drc.rpt]} {
        set drc [open $build_dir/reports/9_eco_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $drc]]
        close $drc
    }
    check_antennas
    report_line $report "router markers $markers"
    report_line $report "antenna violations [ant::antenna_violation_count]"
}

save_stage 9_eco
