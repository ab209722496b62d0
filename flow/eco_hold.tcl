# Delay cells for hold misses that timing repair leaves

# The lane runs this step in shift mode, which its timing repair does not
# see after the clock tree: lane run 18 missed shift hold at the fast corner
# by 0.030 ns from scan_in[2] to u_rx.serdes_word[6]/SCD in sign-off's
# extraction.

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
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    lappend misses [get_full_name $pin]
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
    set pin [get_pins $pin_name]
    for {set count 0} {$count < 4} {incr count} {
        set hold [endpoint_slack $pin min]
        set setup [endpoint_slack $pin max]
        report_line $report [format "eco: hold %s %.3f ns, setup %.3f ns" $pin_name $hold $setup]
        if {$hold >= 0.05 || $setup < 1.0} {
            break
        }
        set name hold_delay_[llength $added]
        # The delay cell goes beside the net's driver: the endpoint is often
        # a lane pin, inside the lane, and legalization from there moved the
        # first such cell 1 mm away (top run 5).
        set iterm [$block findITerm $pin_name]
        set location {}
        if {$iterm ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        set location [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                    }
                }
            }
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin_name] {*}$location \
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
        if {![string match hold_delay_* [$inst getName]]} {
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

    # Repair antennas on the new wires
    # In lane run 18 the route of the first shift-mode delay cell left one
    # antenna violation.
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas
        set violations [ant::antenna_violation_count]
        puts "eco: antenna round $round, $violations violations"
        if {$violations == 0} {
            break
        }
        if {$round == 1} {
            repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        } else {
            repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -jumper_only
        }
        detailed_placement
        global_connect
        detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set markers 0
    if {[file exists $build_dir/reports/9_eco_drc.rpt]} {
        set drc [open $build_dir/reports/9_eco_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $drc]]
        close $drc
    }
    check_antennas
    report_line $report "router markers $markers"
    report_line $report "antenna violations [ant::antenna_violation_count]"
} else {
    global_route -end_incremental
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

save_stage 9_eco
