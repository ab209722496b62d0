# Timing repair on the routed database

# The detailed route is timed with the parasitics extracted from it in the
# previous session. Any setup or hold miss is repaired there: the resizer
# works on the extracted parasitics and estimates the nets that it changes
# from their global routes. Cells that repair did not add or resize stay
# where they are, the nets whose pins changed or moved lose their wires, and
# the router connects them again.
#
# The stage runs two rounds: the first on 9_drt.odb, the second on the
# first's result (ECO_INPUT), each after an extraction of its own. On top
# run 4 a single round passed the extracted detailed route (+0.440 ns setup)
# and repaired its hold, and the extraction after it found -0.528 ns on a
# path whose new wire buffer the repair had timed on estimated parasitics.
source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
load_stage $build_dir/$input.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $build_dir/reports/9_eco.rpt
if {$input eq "9_drt"} {
    file delete $report
}

foreach corner_name {slow_1p08V_125C fast_1p32V_m40C} {
    read_spef -corner $corner_name $build_dir/${input}_$corner_name.spef
}
# Read the constraints again: the port budgets count from the mean register
# arrival, which the SDC finds when it is read. Read before the parasitics, it
# named a register 0.26 ns later than the extracted mean, and the flow passed
# output paths of lane run 14 that sign-off failed by 0.160 ns.
read_timing_constraints
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
report_line $report [format "eco: $input extracted worst setup %.3f ns, worst hold %.3f ns, %d slew and %d capacitance misses" \
    $setup $hold $slew_misses $cap_misses]

# Each instance's master and place, and each net's pins
proc layout_state {block} {
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# Drivers whose slew or load still breaks a limit after repair_design
# In a scratch run of the top at the goal's strip, repair_design left an
# inv_1 driving 0.337 pF (limit 0.300 pF) over 500 um to a buf_2, reporting
# the net repaired but changing nothing. Each driver that still misses gets
# a buf_8 beside it that takes all its loads, as at global route.
# Guides that repair_antennas marks congested
# It routes the repaired net again globally and marks its guides congested
# where the ECO's tiles are still full (lane, wander table inputs), and the
# detailed router then stops at once (DRT-0352). Each such guide is made
# again unmarked, as the first detailed route of the round took them.
proc unmark_congested_guides {} {
    set marked {}
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked $guide
            }
        }
    }
    foreach guide $marked {
        set copy [odb::dbGuide_create [$guide getNet] [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
    }
    return [llength $marked]
}

proc violating_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    return [dict keys $drivers]
}

proc buffer_overloaded_drivers {block insts_before} {
    set drivers [violating_drivers]
    if {[llength $drivers] == 0} {
        return
    }
    # The legalizer must have run in the session before insert_buffer places
    # a cell; cells that were there before stay put.
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set count 0
    foreach name $drivers {
        set pin [get_pins $name]
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            lappend loads [get_full_name $load]
        }
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0 || [llength $loads] == 0} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name overload_${::input}_$count -net_name overload_${::input}_$count
        puts "eco: $name buffered after repair_design"
        incr count
    }
}

# Sign-off's extraction has found a few slew and capacitance misses that the
# flow's estimates did not show, so those are repaired here too, without a
# margin: with one, repair also buffered long wires that met their limits.
if {$setup < 0 || $hold < 0 || $slew_misses > 0 || $cap_misses > 0} {
    lassign [layout_state $block] insts_before nets_before
    # The top's repair takes no buffer weaker than buf_4. On a run of the top
    # from the flow of top run 7 with the lanes' new arrivals, repair_design
    # mended two slew misses of 0.03 to 0.05 ns at SRAM data pins with a chain
    # of buf_1 and buf_2 on the long net, timed on estimated wires; extracted,
    # their slews were 0.84 and 0.99 ns and the path missed setup by 1.561 ns
    # (0.715 ns after the second round). The lane keeps the full set, which
    # met timing in lane run 16.
    if {$design eq "jte_top"} {
        set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
    }
    global_route -start_incremental
    # Load the saved global routes into the router. On a routed database the
    # resizer builds each net's tree from them, and a new session holds none
    # until they are loaded. Without them the second round of top run 8 found
    # only the load in the driver's own gcell of net14560 and stopped with
    # RSZ-0074 (found route to 1 pins, expected 5).
    if {![grt::have_routes]} {
        error "eco: $input.odb holds no complete, uncongested global route"
    }
    if {$slew_misses > 0 || $cap_misses > 0} {
        repair_design
        buffer_overloaded_drivers $block $insts_before
    }
    # A setup repair that stops with an error is written to the report, and
    # the round goes on with hold repair and routing.
    if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100} message]} {
        report_line $report "eco: setup repair stopped: [string trim $message]"
    }
    repair_timing -hold -hold_margin 0.03

    # Only new and resized cells move in legalization
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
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

    # Nets whose pins changed, or whose cells moved or changed, are routed again
    lassign [layout_state $block] insts_after nets_after
    set changed_insts {}
    dict for {name state} $insts_after {
        if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
            dict set changed_insts $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$dirty} {
            foreach pin [dict get $nets_after $name] {
                if {[dict exists $changed_insts [lindex [split $pin /] 0]]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    report_line $report "eco: [dict size $changed_insts] cells added, resized or moved; $rerouted nets routed again"
    # The incremental route ends with congestion where new hold buffers
    # crowd a busy tile (lane run 25: ten buffers beside the wander table's
    # inputs). The detailed router then resolves it, and its markers are
    # counted below.
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1

    # Antennas on the new wires
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas -report_file $build_dir/reports/9_eco_antenna.rpt
        set violations [ant::antenna_violation_count]
        puts "eco: antenna round $round, $violations violations"
        if {$violations == 0} {
            break
        }
        # A diode did not cure one lane net in three rounds (ratio 262 on
        # Metal2), so later rounds break the wire with a jumper instead.
        if {$round == 1} {
            repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        } else {
            repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -jumper_only
        }
        detailed_placement
        global_connect
        puts "eco: [unmark_congested_guides] congested guides marked plain"
        detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set markers 0
    if {[file exists $build_dir/reports/9_eco_drc.rpt]} {
        set drc [open $build_dir/reports/9_eco_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $drc]]
        close $drc
    }
    report_line $report "router markers $markers"
    report_line $report "antenna violations [ant::antenna_violation_count]"
} else {
    report_line $report "eco: nothing to repair"
}

save_stage 9_eco
