# Global route, antennas and timing at global route

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage $build_dir/7_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $build_dir/reports/8_grt.rpt

# Diodes at the lanes' edges
# A lane's view has no antenna values, so check_antennas cannot see the
# top's wire charging a gate inside the lane, or a lane's wire charging a top
# gate. Each net that crosses a lane edge gets a diode beside the lane pin
# and one beside every top gate that a lane output drives.
if {$design eq "jte_top"} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach lane [insts_of jte_lane] {
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            # A SerDes net runs straight from its port below the lane and needs none.
            set places {}
            lassign [$iterm getAvgXY] found x y
            set short 0
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                if {abs([$box yCenter] - $y) + abs([$box xCenter] - $x) < [ord::microns_to_dbu 100]} {
                    set short 1
                }
            }
            if {$found && !$short} {
                lappend places [list $x $y]
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$lane getMaster]} {
                        lassign [$load getAvgXY] found x y
                        if {$found} {
                            lappend places [list $x $y]
                        }
                    }
                }
            }
            foreach place $places {
                lassign $place x y
                set diode [odb::dbInst_create $block $diode_master "lane_diode_$count"]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    puts "grt: $count diodes at the lane edges"
    global_connect
    detailed_placement
    check_placement -verbose
}

# Routing blockages beside and between the lanes
# No net of the top ends in the west and east margins beside the lanes or in
# the channels between them: the south rows below the lanes hold only the
# buffers of the SerDes and reset ports, whose nets run straight up into the
# lanes. At the goal's strip the router took strip nets down the west margin,
# along the south rows and up a channel (scan_out[0], about 6.6 mm, attempt
# A3 of the strip's redesign), and repair then put wire buffers along the
# detour. Blockages on every routing layer from the die's south edge to the
# lanes' north edge, in both margins and in the channels, keep the strip's
# nets in the strip.
if {$design eq "jte_top"} {
    set lane_boxes {}
    foreach lane [insts_of jte_lane] {
        set box [$lane getBBox]
        lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lane_boxes [lsort -integer -index 0 $lane_boxes]
    set die [$block getDieArea]
    set lanes_y0 [lindex $lane_boxes 0 1]
    set lanes_y1 [lindex $lane_boxes 0 3]
    set keep_out [list [list [$die xMin] [$die yMin] [lindex $lane_boxes 0 0] $lanes_y1] \
        [list [lindex $lane_boxes end 2] [$die yMin] [$die xMax] $lanes_y1]]
    for {set i 1} {$i < [llength $lane_boxes]} {incr i} {
        lappend keep_out [list [lindex $lane_boxes [expr {$i - 1}] 2] $lanes_y0 [lindex $lane_boxes $i 0] $lanes_y1]
    }
    set tech [ord::get_db_tech]
    foreach box $keep_out {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
        }
        puts [format "grt: routing blockage %.1f %.1f %.1f %.1f um" {*}[lmap v $box {ord::dbu_to_microns $v}]]
    }
}

# Routing capacity
# Metal3 keeps half its tracks for pin access in the lane. Metal2 and Metal4
# keep less than the usual 0.65 and 0.15, because they alone carry the nets
# that cross the lane's row of tables, through the channels beside them. The
# top's strip has few pins for each gcell and keeps 0.3 of Metal3: at the
# goal's strip, 0.5 left 256 overflow after 30 iterations and 0.3 left 13,
# at the same placed slack (attempt A3 of the strip's redesign). The top
# keeps none of Metal5: in release 1.2's strip every congested gcell lay in
# a TopMetal1 strap column, where the grid's via stacks leave Metal5 24
# tracks, and the global route of top run 16's placement at 83 rows still
# overflowed 311 times (252 on Metal5) with 0.1 kept, and not at all with
# none kept (26 congestion iterations, then +0.087 ns setup after three
# repair rounds). Metal5 has no cell pins, so the detailed router can take
# the tracks that the global route counts.
set layers {}
set tech [ord::get_db_tech]
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
}
foreach layer $layers {
    set adjustment 0.1
    if {$layer eq "Metal2"} {
        set adjustment 0.3
    } elseif {$layer eq "Metal3"} {
        set adjustment [expr {$design eq "jte_top" ? 0.3 : 0.5}]
    } elseif {$layer eq "Metal5" && $design eq "jte_top"} {
        set adjustment 0.0
    }
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "grt: routing on $layers"

# Clock nets on Metal4 and Metal5
# The tree was built and repaired on Metal4 and Metal5 wire parasitics. With
# clock nets free to use Metal2 and Metal3, one placed lane routed with 124
# overflow, and five repair rounds left -0.75 ns setup on a path captured
# 0.27 ns early on a gated branch. With clock nets on Metal4 and Metal5 the
# same placement routed with no overflow and five rounds left -0.23 ns.
if {$design eq "jte_lane"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
} else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
}

# Buffer slow drivers on failing paths
# Setup repair can leave a small gate on a long detour round the tables: in
# a lane run a nor3_2 north of the tables drove 0.15 pF to a wire buffer at
# the south end of the strip east of them (1.51 ns slew, 1.19 ns of stage
# delay), and five rounds left that path at -0.482 ns. A buf_8 beside the
# driver took it to -0.068 ns. Each logic gate whose output slew on a
# failing path exceeds 1 ns therefore gets one, driving all its loads.
proc buffer_slow_drivers {} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} {
                break
            }
            set cell [get_property [$pin instance] ref_name]
            if {[string match sg13g2_*df* $cell]} {
                break
            }
            if {![$pin is_driver] || [string match sg13g2_buf_* $cell]} {
                continue
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > 1.0} {
                dict set drivers [get_full_name $pin] $slew
            }
        }
    }
    if {[dict size $drivers] == 0} {
        return
    }
    # The legalizer must have run in the session before insert_buffer places
    # a cell, which otherwise stops in Opendp::pointOffMacro.
    detailed_placement
    dict for {name slew} $drivers {
        set pin [get_pins $name]
        set loads {}
        foreach load [get_pins -of_objects [$pin net] -filter "direction==input"] {
            lappend loads [get_full_name $load]
        }
        if {[llength [get_ports -quiet -of_objects [$pin net]]] > 0 || [llength $loads] == 0} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name slow_driver_$::slow_driver_count -net_name slow_driver_$::slow_driver_count
        puts [format "grt: %s (%.2f ns slew) buffered" $name $slew]
        incr ::slow_driver_count
    }
}
set slow_driver_count 0

# Route and repair timing on the routed wires
# Repair cells are routed incrementally. When the incremental router stops,
# as it did once on a lane with a wrapped edge count ("GRT-0229 Vertical
# edge usage exceeds the maximum allowed ... usage=65535"), the whole design
# is routed again, which moves other nets too (a lane went from +0.05 ns
# to -0.6 ns that way), so repair continues for up to eight rounds.
file delete $build_dir/reports/8_grt_congestion.rpt $build_dir/reports/8_grt_congestion_final.rpt
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/8_grt_congestion.rpt
if {[file exists $build_dir/reports/8_grt_congestion.rpt]} {
    file copy $build_dir/reports/8_grt_congestion.rpt $build_dir/reports/8_grt_congestion_final.rpt
}
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -global_routing
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "grt: round %d, worst setup %.3f ns, worst hold %.3f ns" $round [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    # The first round always repairs slew and capacitance on the routed
    # wires, with a margin: lane run 11 met both in the flow and still had
    # 12 slew and 5 capacitance misses in sign-off's extraction.
    if {$round > 1 && $setup >= 0 && $hold >= 0} {
        break
    }
    # A round that gained nothing on setup stops the loop, and the rest is
    # left to the ECO on the detailed route. On top run 6 round 3 started at
    # round 2's -0.112 ns, and its incremental route then stopped with the
    # wrapped edge count above, as did the full route after it.
    if {$round > 2 && $setup <= $last_setup + 0.005e-9 && $hold >= 0} {
        puts "grt: no setup gain in the last round, leaving the rest to the ECO"
        break
    }
    set last_setup $setup
    global_route -start_incremental
    buffer_slow_drivers
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    repair_timing -hold -hold_margin 0.06
    detailed_placement
    global_connect
    file delete $build_dir/reports/8_grt_congestion_final.rpt
    if {[catch {global_route -end_incremental -congestion_report_file $build_dir/reports/8_grt_congestion_final.rpt} message]} {
        puts "grt: incremental route stopped ($message), routing everything again"
        global_route -congestion_iterations 100 -allow_congestion -verbose \
            -congestion_report_file $build_dir/reports/8_grt_congestion_final.rpt
    }
}
check_placement -verbose

# Repair antennas on the final global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $build_dir/reports/8_grt_antenna.rpt
global_connect
check_placement -verbose

# One more repair round at the top when the antenna repair left a miss
# In top run 16 the route of one scan connection (mask_failures[257] to
# u_mask_check.queue_pp[1][42], 555 um apart) came back from the antenna
# repair 4,183 um long, at 0.91 pF against the driver's 0.30 pF limit, and
# setup went from +0.087 to -0.636 ns. This round, tried on that database,
# gave +0.110 ns setup, +0.028 ns hold and no antenna violation.
if {$design eq "jte_top"} {
    estimate_parasitics -global_routing
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$setup < 0 || $hold < 0} {
        puts [format "grt: after the antenna repair worst setup %.3f ns, worst hold %.3f ns; repairing again" \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
        global_route -start_incremental
        repair_design -slew_margin 20 -cap_margin 20
        repair_timing -setup -setup_margin 0.1 -repair_tns 100
        repair_timing -hold -hold_margin 0.06
        detailed_placement
        global_connect
        file delete $build_dir/reports/8_grt_congestion_final.rpt
        if {[catch {global_route -end_incremental -congestion_report_file $build_dir/reports/8_grt_congestion_final.rpt} message]} {
            puts "grt: incremental route stopped ($message), routing everything again"
            global_route -congestion_iterations 100 -allow_congestion -verbose \
                -congestion_report_file $build_dir/reports/8_grt_congestion_final.rpt
        }
        check_antennas -report_file $build_dir/reports/8_grt_antenna.rpt
        check_placement -verbose
    }
}

estimate_parasitics -global_routing
report_stage $report

# Count what is left of the overflow and the antenna violations
set overflow 0
set congestion_file $build_dir/reports/8_grt_congestion_final.rpt
if {[file exists $congestion_file]} {
    set congestion [open $congestion_file]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
        incr overflow $count
    }
    close $congestion
}
report_line $report "overflow $overflow"
report_line $report "antenna violations [ant::antenna_violation_count]"

save_stage 8_grt
write_def $build_dir/8_grt.def
