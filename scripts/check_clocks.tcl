# Clock insertion and skew over the flat hierarchy

source scripts/check_flat_load.tcl
puts "clocks: corner $corner"

# A tree must drive every clock
set untreed [clock_nets_without_tree]
if {[llength $untreed] > 0} {
    foreach item $untreed {
        lassign $item name loads
        puts "FAIL no clock tree: $name drives $loads pins directly"
    }
    exit 1
}

# Break one clock pin on request, to show that the check can fail
# DAMAGE=clock feeds the clock of one register in u_lane2 through a chain
# of twelve buffers.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    if {$::env(DAMAGE) ne "clock"} {
        puts "FAIL unknown damage $::env(DAMAGE)"
        exit 1
    }
    set victim [lindex [get_cells {u_lane2/u_rx.wptr_gray*}] 0]
    set clock_pin [get_pins -of_objects $victim -filter "lib_pin_name==CLK"]
    set net [get_nets -of_objects $clock_pin]
    disconnect_pin $net $clock_pin
    for {set i 0} {$i < 12} {incr i} {
        make_instance u_lane2/damage_buffer_$i [get_lib_cells */sg13g2_buf_1]
        connect_pin $net u_lane2/damage_buffer_$i/A
        set net [make_net u_lane2/damage_net_$i]
        connect_pin $net u_lane2/damage_buffer_$i/X
    }
    connect_pin $net $clock_pin
    puts "damage: clock of [get_full_name $victim] behind twelve buffers"
}

# Functional constraints with the trees built
set ::clock_tree_built 1
read_sdc constraints/jte_top_func.sdc
set_propagated_clock [all_clocks]

# Arrival of the rising edge at each register clock pin
# SRAMs and clock gates are left out, because an SRAM may be clocked early
# on purpose and a gate is no sink of the tree. A pin's arrival is taken
# midway between its early and late arrival, so that the derates do not
# count into the skew. Insertion is the latest late arrival.
proc arrivals {clock_name} {
    set found {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_* $master] || [string match *lgcp* $master]} {
            continue
        }
        set name [get_full_name $pin]
        set group top
        regexp {^(u_lane\d)/} $name -> group
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict lappend found $group [list [expr {($late + $early) / 2}] $late $name]
    }
    return $found
}

set failures 0
proc judge {label entries insertion_limit skew_limit} {
    set middles {}
    set lates {}
    foreach entry $entries {
        lappend middles [lindex $entry 0]
        lappend lates [lindex $entry 1]
    }
    set insertion [tcl::mathfunc::max {*}$lates]
    set early [tcl::mathfunc::min {*}$middles]
    set late [tcl::mathfunc::max {*}$middles]
    set skew [expr {$late - $early}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set verdict ok
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    puts [format "%-22s %6d %7.3f %9.3f %5.1f %7.3f %5.1f  %s" $label [llength $entries] $mean \
        $insertion $insertion_limit $skew $skew_limit $verdict]
    return $mean
}

puts [format "%-22s %6s %7s %9s %5s %7s %5s" "clock and level" pins mean insertion limit skew limit]

# Core clock in each partition, in the top and across the block
set core [arrivals core_clk]
set all_core {}
foreach group {top u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $core $group]} {
        puts "FAIL core_clk reaches no register in $group"
        incr failures
        continue
    }
    dict set means $group [judge "core_clk $group" [dict get $core $group] 5.1 0.7]
    lappend all_core {*}[dict get $core $group]
}
judge "core_clk block" $all_core 5.1 0.8

# Lane clocks
foreach lane {0 1 2 3} {
    set entries [dict get [arrivals lane_clk$lane] u_lane$lane]
    judge "lane_clk$lane u_lane$lane" $entries 2.7 0.5
}

# Mean offset of each partition's core registers from the top's
puts ""
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {[dict exists $means $lane] && [dict exists $means top]} {
        puts [format "core_clk mean of %s minus the top's: %6.3f ns (not judged)" $lane \
            [expr {[dict get $means $lane] - [dict get $means top]}]]
    }
}

if {$failures > 0} {
    puts "FAIL clocks: $failures limits exceeded"
    exit 1
}
puts "ok   clocks: every insertion and skew within its limit"
