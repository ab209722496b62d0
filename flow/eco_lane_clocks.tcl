# Lane core clocks on the extracted route of the top

# The tree stage matches each lane's core registers to the mean of the
# top's registers on estimated wires, and then centres the top's clock units
# on their mean once more. In top run 17 that left the lanes' registers
# 0.51 to 0.54 ns before the top's on the routed block (top registers 2.756
# ns when the lanes were tapped, 2.924 ns after the last centring, 3.185 ns
# extracted; the lanes at 2.65 ns throughout), and the block's core_clk skew
# was 0.939 ns against its limit of 0.8 ns while each partition met 0.7 ns.
#
# This step reads the route that the first ECO round would read (9_drt and
# its extraction), and puts buffers beside each lane's core_clk pin
# until the lane's registers, at the pin's extracted arrival plus the lane
# view's own register mean, come within half a buffer of the top's register
# mean at the slow corner. A lane within 0.1 ns keeps its pin as it is. Only
# the new buffers move in legalization, and only their nets are routed
# again. The ECO rounds that follow repair the timing of the moved clocks.
# The buffers are buf_8, as in the tree's lane padding: the lane's view gives
# its core_clk pin 0.283 pF at the slow corner, and a first trial with buf_1
# read 1.32 ns for one buffer driving it.
source flow/setup.tcl
source flow/report_stage.tcl
source flow/lane_clock_tap.tcl
set ::clock_tree_built 1
load_stage $build_dir/9_drt.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $build_dir/reports/9_eco.rpt
file delete $report
foreach corner_name $corners {
    read_spef -corner $corner_name $build_dir/9_drt_$corner_name.spef
}
read_timing_constraints
set_propagated_clock [all_clocks]

# Delay each lane that arrives more than the tolerance before the top's
# registers; returns the new buffers
proc align_lane_clocks {corner tolerance report} {
    set block [ord::get_db_block]
    set top_mean [top_register_mean core_clk $corner]
    report_line $report [format "eco: top registers at %.3f ns on core_clk (%s, extracted)" $top_mean $corner]
    set added {}
    set count 0
    dict for {lane arrival} [lane_register_arrivals $corner] {
        set gap [expr {$top_mean - $arrival}]
        if {$gap <= $tolerance} {
            report_line $report [format "eco: %s registers at %.3f ns, %.3f ns before the top's, kept" $lane $arrival $gap]
            continue
        }
        set iterm [[$block findInst $lane] findITerm core_clk]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        set first ""
        set chain 0.0
        set buffers 0
        while {$buffers < 12} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $lane/core_clk] -location $location \
                -buffer_name lane_clock_align_$count -net_name lane_clock_align_$count
            incr count
            incr buffers
            # The buffer that now drives the pin is the newest one.
            set last [[[$iterm getNet] getFirstOutput] getInst]
            lappend added $last
            if {$first eq ""} {
                set first $last
            }
            # The chain's own delay, from its input to its output; the
            # arrival upstream of it is the extracted one found above.
            set chain [expr {[pin_arrival "[$last getName]/X" core_clk $corner] \
                - [pin_arrival "[$first getName]/A" core_clk $corner]}]
            set step [expr {$chain / $buffers}]
            if {$gap - $chain < $step / 2} {
                break
            }
        }
        report_line $report [format "eco: %s registers at %.3f ns, %.3f ns before the top's; %d buffers of %.3f ns bring them to %.3f ns" \
            $lane $arrival $gap $buffers $chain [expr {$arrival + $chain}]]
    }
    return $added
}

global_route -start_incremental
if {![grt::have_routes]} {
    error "eco: 9_drt.odb holds no complete, uncongested global route"
}
# The legalizer must have run in the session before insert_buffer places
# a cell (as in the ECO rounds); every cell there stays put.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set added [align_lane_clocks $corner 0.1 $report]

if {[llength $added] > 0} {
    # Only the new buffers move in legalization
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Every net of a new buffer is routed again: the net that fed the lane
    # pin now ends at the chain's input.
    set rerouted 0
    foreach inst $added {
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    report_line $report "eco: [llength $added] lane clock buffers added; $rerouted nets routed again"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/reports/9_lanes_drc.rpt -droute_end_iter 64 -verbose 1

    for {set round 1} {$round <= 3} {incr round} {
        check_antennas -report_file $build_dir/reports/9_lanes_antenna.rpt
        set violations [ant::antenna_violation_count]
        puts "eco: antenna round $round, $violations violations"
        if {$violations == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        detailed_placement
        global_connect
        detailed_route -output_drc $build_dir/reports/9_lanes_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set markers 0
    if {[file exists $build_dir/reports/9_lanes_drc.rpt]} {
        set drc [open $build_dir/reports/9_lanes_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $drc]]
        close $drc
    }
    report_line $report "router markers $markers"
    report_line $report "antenna violations [ant::antenna_violation_count]"
} else {
    global_route -end_incremental
}

save_stage 9_lanes
