# Clock gates: cascades, leaf groups and balance

# Fold each gate that sits behind another gate into one gate on the free clock
# The registers that synthesis gates behind the RTL's own gates (band engine,
# MAC and stimulus) would see two gates, each with its own tree, in series.
# A single gate whose enable is the AND of both enables passes the same
# clock edges: the upstream gate's clock is low while its enable is low, so
# the downstream latch is then transparent and its output is masked anyway.
proc merge_cascaded_gates {} {
    set block [ord::get_db_block]
    set and_master [[ord::get_db] findMaster sg13g2_and2_1]
    set merged 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach gate [insts_of sg13g2_slgcp_*] {
            set clock_iterm [$gate findITerm CLK]
            set driver [[$clock_iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set upstream [$driver getInst]
            set name [$gate getName]
            set and [odb::dbInst_create $block $and_master "${name}_enable"]
            set enable [odb::dbNet_create $block "${name}_gate_enable"]
            [$and findITerm A] connect [[$upstream findITerm GATE] getNet]
            [$and findITerm B] connect [[$gate findITerm GATE] getNet]
            [$and findITerm X] connect $enable
            [$gate findITerm GATE] disconnect
            [$gate findITerm GATE] connect $enable
            $clock_iterm disconnect
            $clock_iterm connect [[$upstream findITerm CLK] getNet]
            incr merged
            set changed 1
        }
    }

    # Remove gates left without a load
    set removed 0
    foreach gate [insts_of sg13g2_slgcp_*] {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL" || [llength [$gated getITerms]] == 1} {
            odb::dbInst_destroy $gate
            if {$gated ne "NULL"} {
                odb::dbNet_destroy $gated
            }
            incr removed
        }
    }
    puts "clock gates: $merged cascaded gates merged, $removed gates left without a load removed"
}

# Registers or gates on a gated clock, with their locations
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# Halve a group across its longer side until each part fits the limit
proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set first [expr {($groups / 2) * $limit}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
        [split_groups [lrange $sorted $first end] $limit]]
}

# Give each compact group of at most limit registers its own gate and leaf buffer
# The gate then drives one buffer beside it, and the buffer its registers,
# so that a gated register sits as deep in the tree as an ungated one behind
# its leaf buffer. The tree builder is given only the free clock nets, so it
# builds nothing below a gate.
proc split_clock_gates {limit leaf_cell} {
    set block [ord::get_db_block]
    set added 0
    set buffered 0
    foreach gate [insts_of sg13g2_slgcp_*] {
        set gated [[$gate findITerm GCLK] getNet]
        set sinks [gated_sinks $gated]
        if {[llength $sinks] == 0} {
            # A gate whose registers all went to its clone across the tables
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $gated
            continue
        }
        set number 0
        foreach group [split_groups $sinks $limit] {
            set x 0
            set y 0
            foreach sink $group {
                set x [expr {$x + [lindex $sink 1]}]
                set y [expr {$y + [lindex $sink 2]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set target $gate
            set net $gated
            if {$number > 0} {
                set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$number"]
                foreach pin {GATE CLK SCE} {
                    [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gated getName]_$number"]
                $net setSigType CLOCK
                [$target findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr added
            }
            $target setLocation $x $y
            $target setPlacementStatus PLACED
            insert_buffer -buffer_cell $leaf_cell -net [$net getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name gate_leaf_$buffered -net_name gate_leaf_$buffered
            incr buffered
            incr number
        }
    }
    puts "clock gates: $added gates added for groups of at most $limit registers, $buffered leaf buffers"
}

# Clock root nets, one for each clock port
proc clock_root_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [[$bterm getNet] getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# Clock pins of the registers behind a gate
proc gated_register_pins {gate} {
    set pins {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend frontier [[$inst findITerm X] getNet]
            }
        }
    }
    return $pins
}

proc mean_pin_arrival {pins clock corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin $clock $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Move each gate's clock pin up its branch to the net that brings its
# registers nearest the mean of the ungated registers on the same clock
# A gate and its leaf buffer come after a leaf buffer of the free tree, so
# its registers sit about one buffer later than the ungated ones. A net up
# the branch is taken only while it drives fewer than eight pins, the
# Liberty fanout limit.
proc balance_clock_gates {corner} {
    sta::worst_slack_cmd max
    set gated {}
    set gates {}
    foreach gate [insts_of sg13g2_slgcp_*] {
        set pins [gated_register_pins $gate]
        if {[llength $pins] == 0} {
            continue
        }
        lappend gates [list $gate $pins]
        foreach pin $pins {
            dict set gated $pin 1
        }
    }
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set pin "[$inst getName]/CLK"
        if {[dict exists $gated $pin]} {
            continue
        }
        set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        foreach clock [dict keys $arrivals] {
            dict lappend free $clock $pin
        }
    }
    set targets {}
    dict for {clock pins} $free {
        dict set targets $clock [mean_pin_arrival $pins $clock $corner]
        puts [format "clock gates: %d ungated registers on %s at %.3f ns" [llength $pins] $clock [dict get $targets $clock]]
    }
    set moved 0
    foreach item $gates {
        lassign $item gate pins
        set clock_iterm [$gate findITerm CLK]
        set gate_pin "[$gate getName]/CLK"
        set clocks [dict keys [::clock_arrival::at_vertex [lindex [[get_pins $gate_pin] vertices] 0] rise]]
        set clock [lindex $clocks 0]
        if {[llength $clocks] != 1 || ![dict exists $targets $clock]} {
            continue
        }
        set target [dict get $targets $clock]
        set gate_time [pin_arrival $gate_pin $clock $corner]
        set offset [expr {[mean_pin_arrival $pins $clock $corner] - $gate_time}]
        set net [$clock_iterm getNet]
        set best $net
        set best_error [expr {abs($gate_time + $offset - $target)}]
        set upstream $net
        while {1} {
            set driver [$upstream getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                break
            }
            set upstream [[[$driver getInst] findITerm A] getNet]
            set upstream_driver [$upstream getFirstOutput]
            if {$upstream_driver eq "NULL"} {
                break
            }
            if {[llength [$upstream getITerms]] > 8} {
                continue
            }
            set time [pin_arrival "[[$upstream_driver getInst] getName]/[[$upstream_driver getMTerm] getName]" $clock $corner]
            set error [expr {abs($time + $offset - $target)}]
            if {$error < $best_error - 0.02} {
                set best $upstream
                set best_error $error
            }
        }
        if {$best ne $net} {
            $clock_iterm disconnect
            $clock_iterm connect $best
            incr moved
        }
    }
    puts "clock gates: $moved gates moved up their branch"
}

# Size each leaf buffer of the trees down to the smallest that keeps the
# slew at its registers under the target
# The tree builder takes one buffer for every leaf (sg13g2_buf_8, or
# sg13g2_buf_16 on the lane clock), which drives its few registers with
# slews near 0.04 ns at the slow corner and draws its own internal power
# on every edge.
proc size_leaf_buffers {target} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set db [ord::get_db]
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch $sizes $master] < 0 || ![regexp {^(clkbuf_|gate_leaf_)} [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set leaf 1
        set pins {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {!$leaf || [llength $pins] == 0} {
            continue
        }
        foreach size $sizes {
            $inst swapMaster [$db findMaster $size]
            set worst 0.0
            foreach pin $pins {
                set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
            }
            if {$worst <= $target || $size eq $master} {
                break
            }
        }
        dict incr resized "$master $size"
    }
    dict for {change count} $resized {
        puts "clock gates: leaf buffers $change: $count"
    }
}
