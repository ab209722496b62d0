# Power estimate of a stage

source flow/setup.tcl

set odb $::env(ODB)
set saif $::env(SAIF)
set scope $::env(SAIF_SCOPE)
set out $::env(OUT)
set annotated_min $::env(ANNOTATED_MIN)
set prefix_levels $::env(PREFIX_LEVELS)
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}

proc fail {message} {
    global design
    puts "FAIL power estimate $design: $message"
    exit 1
}

# Dictionary sums
proc add_to {dictionary_name key value} {
    upvar 1 $dictionary_name dictionary
    if {[dict exists $dictionary $key]} {
        set value [expr {[dict get $dictionary $key] + $value}]
    }
    dict set dictionary $key $value
}

proc value_of {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

# Check the inputs
foreach file [concat [list $odb $saif $::env(SDC)] $spef] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Read the workload length from the activity file's header
set source [open $saif]
set header [read $source 4096]
close $source
if {![regexp {\(DURATION\s+([0-9]+)\s*\)} $header -> duration]
    || ![regexp {\(TIMESCALE\s*([0-9]+)\s*([a-z]+)\s*\)} $header -> timescale_count timescale_unit]} {
    fail "no DURATION or TIMESCALE in $saif"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $timescale_unit]
set workload_ns [expr {$duration * $timescale_count * $unit_ns}]

# Load the database in functional mode
# The constraints are read here rather than through the flow's loader, which
# leaves scan_en and test_mode free for timing repair.
puts "power: $design from $odb"
read_db $odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
    puts "power: parasitics from $spef"
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    puts "power: parasitics estimated from placement"
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Annotate the activity
puts "power: activity of $scope from $saif ([format %.1f $workload_ns] ns)"
read_saif -scope $scope $saif
report_activity_annotation -report_unannotated > $build_dir/unannotated.txt
set report [open $build_dir/unannotated.txt]
set annotation [read $report]
close $report
set annotated 0
regexp -line {^saif\s+([0-9]+)$} $annotation -> annotated
if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
    fail "no annotation count in $build_dir/unannotated.txt"
}
set pins [expr {$annotated + $unannotated}]
set fraction [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "power: %d of %d pins annotated from the activity file (%.1f%%), %d on defaults" \
    $annotated $pins [expr {100.0 * $fraction}] $unannotated]

# Stop on a poor annotation, which would leave most pins on default activity
# and old tables in place
if {$fraction < $annotated_min} {
    fail [format "only %.1f%% of pins annotated from %s with scope %s, below %.0f%%" \
        [expr {100.0 * $fraction}] $saif $scope [expr {100.0 * $annotated_min}]]
}

# Power report
report_power
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] \
    - - - total - - - sequential - - - combinational - - - clock - - - macro
puts "power: per-instance table"

# Flops and latches, without the SRAMs and clock gates
set registers [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_* $master] && ![string match sg13g2_slgcp* $master]} {
        dict set registers $name 1
    }
}

# Write the power of every instance
set instances {}
set power_of [dict create]
set lane_macros 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    lassign [sta::instance_power $cell $scene] internal switching leakage instance_total
    lappend instances [list $name $master $internal $switching $leakage $instance_total]
    dict set power_of $name $instance_total
    if {$master eq "jte_lane"} {
        set lane_macros [expr {$lane_macros + $instance_total}]
    }
}
set instances [lsort -real -decreasing -index 5 $instances]
set table [open ${out}_instances.tsv w]
puts $table "instance\tcell\tinternal_W\tswitching_W\tleakage_W\ttotal_W"
foreach row $instances {
    lassign $row name master internal switching leakage instance_total
    puts $table [format "%s\t%s\t%.4e\t%.4e\t%.4e\t%.4e" $name $master $internal $switching $leakage $instance_total]
}
close $table

# Register group of a flop name: its first hierarchy levels, or the
# register name without bit index and synthesis suffix
proc register_group {name levels} {
    set parts [split $name .]
    if {[llength $parts] > $levels} {
        return [join [lrange $parts 0 [expr {$levels - 1}]] .]
    }
    set register [lindex $parts end]
    regsub {\$.*$} $register "" register
    regsub {_reg$} $register "" register
    regsub {(\[[0-9]+\])+$} $register "" register
    return [join [lreplace $parts end end $register] .]
}

# Clock source of a clock pin: the clock gate or port behind the buffers and inverters
# The odb names escape brackets, which the timing names do not.
proc clock_source {iterm} {
    global source_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "none"
    }
    set net_name [$net getName]
    if {[info exists source_of_net($net_name)]} {
        return $source_of_net($net_name)
    }
    set source "none"
    foreach bterm [$net getBTerms] {
        set source "port [$bterm getName]"
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set source "gate [string map {\\ {}} [$inst getName]]"
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set source [clock_source [$inst findITerm A]]
        } else {
            set source "cell $master"
        }
    }
    set source_of_net($net_name) $source
    return $source
}

# Registers and clock buffers behind each source
set block [ord::get_db_block]
set gate_flops [dict create]
set group_flops [dict create]
set group_power [dict create]
set tree_power [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $registers $name]} {
        set source [clock_source [$inst findITerm CLK]]
        if {[lindex $source 0] eq "gate"} {
            set group [lindex $source 1]
            dict incr gate_flops $group
        } else {
            set group "[register_group $name $prefix_levels] ([lrange $source 1 end])"
        }
        dict incr group_flops $group
        add_to group_power $group [dict get $power_of $name]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set source [clock_source [$inst findITerm A]]
        if {[lindex $source 0] eq "gate"} {
            set group [lindex $source 1]
            add_to tree_power $group [dict get $power_of $name]
        }
    }
}

# Clock gates
set gate_rows {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
    set name [get_full_name $cell]
    lassign [get_property [get_pins $name/GATE] activity] - gate_duty
    lassign [get_property [get_pins $name/CLK] activity] clock_density
    lassign [get_property [get_pins $name/GCLK] activity] gated_density - gated_origin
    set flops [value_of $gate_flops $name]
    set tree [value_of $tree_power $name]
    set flop_power [value_of $group_power $name]
    set gate_power [dict get $power_of $name]
    set ratio [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
    set subtotal [expr {$gate_power + $tree + $flop_power}]
    dict set group_power $name $subtotal
    lappend gate_rows [list $name $flops $gate_duty [expr {$gated_density * 1e-6}] $ratio $gated_origin \
        $gate_power $tree $flop_power $subtotal]
}
set table [open ${out}_gates.tsv w]
puts $table "gate\tflops\tgate_duty\tgclk_toggles_per_us\tgclk_clock_ratio\tgclk_activity_from\tgate_W\ttree_W\tflops_W\ttotal_W"
foreach row [lsort -real -decreasing -index 9 $gate_rows] {
    puts $table [format "%s\t%d\t%.4f\t%.3f\t%.4f\t%s\t%.4e\t%.4e\t%.4e\t%.4e" {*}$row]
}
close $table

# Sum the registers by name group
set register_rows {}
set prefix_power [dict create]
set prefix_flops [dict create]
dict for {name -} $registers {
    set prefix [register_group $name $prefix_levels]
    dict incr prefix_flops $prefix
    add_to prefix_power $prefix [dict get $power_of $name]
}
dict for {prefix flops} $prefix_flops {
    lappend register_rows [list $prefix $flops [dict get $prefix_power $prefix]]
}
set table [open ${out}_registers.tsv w]
puts $table "group\tflops\ttotal_W"
foreach row [lsort -real -decreasing -index 2 $register_rows] {
    puts $table [format "%s\t%d\t%.4e" {*}$row]
}
close $table

# Gated groups and ungated register groups by power
set group_rows {}
dict for {group flops} $group_flops {
    set kind [expr {[dict exists $gate_flops $group] ? "gated" : "ungated"}]
    lappend group_rows [list $group $kind $flops [dict get $group_power $group]]
}
set group_rows [lsort -real -decreasing -index 3 $group_rows]

# Write the summary
set lines {}
lappend lines "Power estimate of $design at $::env(STAGE) (an estimate, not the sign-off figure)"
lappend lines ""
lappend lines "database        $odb"
lappend lines "corner          $corner"
lappend lines "parasitics      $parasitics"
lappend lines "activity        $saif, scope $scope"
lappend lines [format "workload        %.1f ns" $workload_ns]
lappend lines [format "annotated pins  %d of %d (%.1f%%), %d on defaults" $annotated $pins [expr {100.0 * $fraction}] $unannotated]
lappend lines ""
lappend lines [format "total           %8.3f mW" [expr {1e3 * ($total - $lane_macros)}]]
lappend lines [format "clock network   %8.3f mW" [expr {1e3 * $clock}]]
lappend lines [format "registers       %8.3f mW" [expr {1e3 * $sequential}]]
lappend lines [format "combinational   %8.3f mW" [expr {1e3 * $combinational}]]
lappend lines [format "macros          %8.3f mW" [expr {1e3 * ($macro - $lane_macros)}]]
if {$design eq "jte_top"} {
    lappend lines [format "lane macros     %8.3f mW (in no line above, from the lane's timing view)" [expr {1e3 * $lane_macros}]]
}
lappend lines ""
lappend lines "Clock gates and ungated register groups by power"
lappend lines "A gated group holds its gate, the clock tree below it and its flops, and an ungated group its flops only."
foreach row [lrange $group_rows 0 14] {
    lassign $row group kind flops group_total
    lappend lines [format "  %8.3f mW  %-7s %5d flops  %s" [expr {1e3 * $group_total}] $kind $flops $group]
}
set summary [open $out.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
puts "power: wrote $out.txt, ${out}_gates.tsv, ${out}_registers.tsv, ${out}_instances.tsv"
puts [format "ok   power estimate %s %s: %.3f mW, %.1f%% of pins annotated" \
    $design $::env(STAGE) [expr {1e3 * ($total - $lane_macros)}] [expr {100.0 * $fraction}]]
