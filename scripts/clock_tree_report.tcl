# Clock tree structure of a level

foreach name {LEVEL BUILD_DIR STAGE} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
source flow/setup.tcl
source flow/report_stage.tcl
set stage $::env(STAGE)
set odb $build_dir/$stage.odb
if {![file exists $odb]} {
    puts "FAIL no $odb"
    exit 1
}
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
read_db $odb
read_timing_constraints
set_propagated_clock [all_clocks]

# Parasitics of the corner, extracted once routed
if {$stage eq "final"} {
    set spef $build_dir/final_$corner.spef
    if {$corner eq "typ_1p20V_25C"} {
        set spef $build_dir/final.spef
    }
    if {![file exists $spef]} {
        puts "FAIL no $spef"
        exit 1
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

set report_dir $build_dir/reports
if {[info exists ::env(REPORT_DIR)]} {
    set report_dir $::env(REPORT_DIR)
}
set report $report_dir/clock_tree_${stage}_$corner.rpt
file delete $report
report_line $report "clock trees of $design at $stage, $corner"

# Arrival at a pin on one clock
proc arrival {iterm clock} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        return ""
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
}

# Kind of a tree cell, from the name that the flow gave it
proc cell_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        return gate
    }
    foreach {pattern kind} {
        *_delay_* delay delaybuf_* delay clkload* load clkbuf_* tree
        gate_leaf_* gate_leaf sram_clock_* sram branch_clock_* branch
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return repair
}

# Output pin of a buffer, inverter or clock gate
proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|clkbuf|clkinv)} $master]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk one tree from its port
# Each sink records the cell and wire delay of every kind on its path.
proc walk {net clock depth previous_out path} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [tree_output $inst]
        set time_in [arrival $iterm $clock]
        if {$time_in eq ""} {
            continue
        }
        set wire [expr {$time_in - $previous_out}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set kind register
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            }
            lappend ::tree_sinks($clock) [list $kind $depth $time_in [concat $path [list wire $wire]]]
            continue
        }
        set time_out [arrival $output $clock]
        set kind [cell_kind $inst]
        set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
        lappend ::tree_cells($clock) [list $kind $depth [[$inst getMaster] getName] $fanout $time_out]
        walk [$output getNet] $clock [expr {$depth + 1}] $time_out \
            [concat $path [list wire $wire $kind [expr {$time_out - $time_in}]]]
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        continue
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]]
    if {$bterm eq "NULL"} {
        continue
    }
    set ::tree_sinks($clock_name) {}
    set ::tree_cells($clock_name) {}
    walk [$bterm getNet] $clock_name 0 0.0 {}
    set sinks $::tree_sinks($clock_name)
    if {[llength $sinks] == 0} {
        continue
    }

    # Sinks and their insertion
    foreach kind {register macro} {
        set times {}
        set depths {}
        foreach sink $sinks {
            if {[lindex $sink 0] eq $kind} {
                lappend times [lindex $sink 2]
                lappend depths [lindex $sink 1]
            }
        }
        if {[llength $times] == 0} {
            continue
        }
        report_line $report [format "%-9s %-8s sinks %5d  levels %2d to %2d  insertion min %6.3f  mean %6.3f  max %6.3f ns" \
            $clock_name $kind [llength $times] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
    }

    # Where a register's insertion goes, averaged over the registers
    set shares {}
    set count 0
    foreach sink $sinks {
        if {[lindex $sink 0] ne "register"} {
            continue
        }
        incr count
        foreach {kind delay} [lindex $sink 3] {
            if {![dict exists $shares $kind]} {
                dict set shares $kind 0.0
            }
            dict set shares $kind [expr {[dict get $shares $kind] + $delay}]
        }
    }
    set line [format "%-9s register insertion by part (mean ns):" $clock_name]
    dict for {kind total} $shares {
        append line [format " %s %.3f" $kind [expr {$total / max(1, $count)}]]
    }
    report_line $report $line

    # Tree cells by kind and master, then by level
    set by_master {}
    set by_level {}
    foreach cell $::tree_cells($clock_name) {
        lassign $cell kind depth master fanout time_out
        dict incr by_master "$kind $master"
        dict lappend by_level $depth [list $kind $master $fanout $time_out]
    }
    foreach key [lsort [dict keys $by_master]] {
        report_line $report [format "%-9s cells %-8s %-20s %5d" $clock_name {*}$key [dict get $by_master $key]]
    }
    foreach depth [lsort -integer [dict keys $by_level]] {
        set masters {}
        set fanouts {}
        set times {}
        foreach cell [dict get $by_level $depth] {
            lassign $cell kind master fanout time_out
            dict incr masters [string map {sg13g2_ {}} $master]
            lappend fanouts $fanout
            lappend times $time_out
        }
        report_line $report [format "%-9s level %2d  cells %4d  fanout mean %5.1f  output mean %6.3f ns  %s" \
            $clock_name $depth [llength $times] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $masters]
    }
}
puts "clock tree report: $report"
