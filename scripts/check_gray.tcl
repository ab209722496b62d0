# Gray bus delay and spread

source flow/setup.tcl

# Latest lane database unless one is named
set layout_dir $::env(LAYOUT_DIR)
set odb ""
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set odb $::env(ODB)
} else {
    foreach stage {final 9_drt 8_grt 7_cts 6_place} {
        if {[file exists $layout_dir/$stage.odb]} {
            set odb $layout_dir/$stage.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    puts "FAIL no lane database in $layout_dir"
    exit 1
}
puts "gray: $odb at $corner"
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne "jte_lane"} {
    puts "FAIL $odb holds [$block getName], not jte_lane"
    exit 1
}

# Gray buses and their first stages
set buses {
    wptr  {9  u_rx.wptr_gray  u_rx.u_sync_wptr.stage1}
    rptr  {9  u_rx.rptr_gray  u_rx.u_sync_rptr.stage1}
    words {16 u_rx.words_gray u_rx.u_sync_words.stage1}
    phase {7  u_rx.phase_gray u_rx.u_sync_phase.stage1}
}
set delay_limit 6.0
set spread_limit 1.0

# Break one bit on request, to show that the check can fail
# DAMAGE=gray reroutes bit 4 of the write pointer through a chain of
# sixteen buffers that runs 300 um away from the synchronizer and back.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    if {$::env(DAMAGE) ne "gray"} {
        puts "FAIL unknown damage $::env(DAMAGE)"
        exit 1
    }
    set capture [$block findInst {u_rx.u_sync_wptr.stage1[4]}]
    if {$capture eq "NULL"} {
        set capture [$block findInst {u_rx.u_sync_wptr.stage1\[4\]}]
    }
    set data_pin [$capture findITerm D]
    set net [$data_pin getNet]
    $data_pin disconnect
    lassign [$capture getLocation] x y
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    for {set i 0} {$i < 16} {incr i} {
        set buffer [odb::dbInst_create $block $master damage_buffer_$i]
        set offset [expr {[ord::microns_to_dbu 300] * (($i < 8) ? ($i + 1) : (16 - $i)) / 8}]
        $buffer setLocation [expr {$x + $offset}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block damage_net_$i]
        [$buffer findITerm X] connect $net
    }
    $data_pin connect $net
    puts "damage: u_rx.u_sync_wptr.stage1\[4\]/D behind sixteen buffers"
}

# Constraints of the functional mode
# Clocks are propagated once a tree drives them, so that each launch flop
# sees its real clock slew.
read_sdc constraints/jte_lane_func.sdc
set tree 1
foreach port {core_clk lane_clk} {
    if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 8} {
        set tree 0
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts "gray: clocks [expr {$tree ? "propagated" : "ideal, no clock tree yet"}]"

# Parasitics
# Routed wires are extracted with the platform's rules. Before routing, the
# placement estimate stands in.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    # The timer sees extracted parasitics only through a SPEF. Capacitance
    # is scaled 12% up for the slow corner, as the final stage does.
    write_spef $build_dir/jte_lane.spef
    set source [open $build_dir/jte_lane.spef]
    set nominal [read $source]
    close $source
    set out [open $build_dir/jte_lane_slow.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT 1.12 PF"]
    close $out
    read_spef $build_dir/jte_lane_slow.spef
    puts "gray: parasitics extracted with IHP_rcx_patterns.rules, capacitance x 1.12"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "gray: parasitics estimated from placement (not yet routed)"
}

# Pin of a cell by its Liberty name
proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

# Cells of a bus by bit index
proc cells_by_bit {pattern} {
    set found {}
    foreach cell [get_cells -quiet "$pattern*"] {
        if {[regexp {\[(\d+)\]$} [get_full_name $cell] -> bit]} {
            dict set found $bit $cell
        }
    }
    return $found
}

# Data path of each bit, from the launch clock pin to the first stage's D
# A bit's own set_max_delay -ignore_clock_latency, which outranks the SDC's,
# makes the timer report the arrival at D without the clock's insertion, so
# the reported arrival is the data path delay, derates included. The slower
# of rise and fall is taken. The path's arrival property would still hold
# the insertion once clocks are propagated, so the report is read instead.
puts "gray: The lane is one hardened block placed four times, so u_lane0 to u_lane3 hold identical copies of these buses."
puts [format "%-6s %4s %9s %9s %-4s  %s" bus bit "delay" "limit" "" launch]
set failures 0
set summary {}
foreach {bus spec} $buses {
    lassign $spec width launch_pattern capture_pattern
    set launches [cells_by_bit $launch_pattern]
    set captures [cells_by_bit $capture_pattern]
    if {[dict size $launches] != $width || [dict size $captures] != $width} {
        puts "FAIL $bus: [dict size $launches] launch and [dict size $captures] capture flops, $width expected"
        incr failures
        continue
    }
    set delays {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set clock_pin [cell_pin [dict get $launches $bit] CLK]
        set data_pin [cell_pin [dict get $captures $bit] D]
        set_max_delay 100.0 -ignore_clock_latency -from $clock_pin -to $data_pin
        sta::redirect_string_begin
        report_checks -from $clock_pin -to $data_pin -path_delay max -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {Path Group: path delay} $text] || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> delay]} {
            puts "FAIL $bus bit $bit: no bounded path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
            incr failures
            continue
        }
        lappend delays $delay
        set verdict ok
        if {$delay > $delay_limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-6s %4d %9.3f %9.3f %-4s  %s" $bus $bit $delay $delay_limit $verdict [get_full_name [dict get $launches $bit]]]
    }
    if {[llength $delays] == 0} {
        continue
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    dict set summary $bus [list [llength $delays] $low $high [expr {$high - $low}]]
}

# Spread of each bus
puts ""
puts [format "%-6s %4s %9s %9s %9s %9s  %s" bus bits "min (ns)" "max (ns)" "spread" "limit" ""]
dict for {bus figures} $summary {
    lassign $figures bits low high spread
    set verdict ok
    if {$high > $delay_limit || $spread > $spread_limit} {
        set verdict FAIL
    }
    if {$spread > $spread_limit} {
        incr failures
    }
    puts [format "%-6s %4d %9.3f %9.3f %9.3f %9.3f  %s" $bus $bits $low $high $spread $spread_limit $verdict]
}

if {$failures > 0} {
    puts "FAIL gray buses: $failures violations"
    exit 1
}
puts "ok   gray buses: every bit within $delay_limit ns, every spread within $spread_limit ns"
