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

# Halve a group across its longer side until each part fits the limit of
# registers and of span (um, across either side)
proc split_groups {sinks limit span} {
    if {[llength $sinks] <= 1} {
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
    set wide [expr {[ord::dbu_to_microns [expr {max($span_x, $span_y)}]] > $span}]
    if {[llength $sinks] <= $limit && !$wide} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
    if {[llength $sinks] > $limit} {
        set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
        set first [expr {($groups / 2) * $limit}]
    } else {
        set first [expr {[llength $sinks] / 2}]
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
        [split_groups [lrange $sorted $first end] $limit $span]]
}

# Give each compact group of at most limit registers, within span um, its
# own gate and leaf buffer
# A gate's registers can lie far apart: in top run 16 a register-bus gate
# drove registers 800 um from it through four wire repeaters, 0.4 to 1.4 ns
# after the other units of its clock.
# The gate then drives one buffer beside it, and the buffer its registers,
# so that a gated register sits as deep in the tree as an ungated one behind
# its leaf buffer. The tree builder is given only the free clock nets, so it
# builds nothing below a gate.
proc split_clock_gates {limit span leaf_cell} {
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
        foreach group [split_groups $sinks $limit $span] {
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
    puts "clock gates: $added gates added for groups of at most $limit registers within $span um, $buffered leaf buffers"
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

# The cell through which a register takes its clock: its clock gate when it
# is gated, otherwise the cell that drives its clock pin. Once registers on
# branch nets have their own buffers, such a driver drives registers only,
# so that no unit lies behind another.
proc clock_unit_of {register} {
    set net [[$register findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set unit [$driver getInst]
    set cell $unit
    for {set depth 0} {$depth < 12} {incr depth} {
        if {[string match sg13g2_*lgcp* [[$cell getMaster] getName]]} {
            return $cell
        }
        if {[regexp {^(clkbuf_|delaybuf_|clock_pad_)} [$cell getName]] && $cell ne $unit} {
            break
        }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            break
        }
        set cell [[[$input getNet] getFirstOutput] getInst]
    }
    if {[$unit findITerm A] eq "NULL"} {
        return NULL
    }
    return $unit
}

# Delay every clock unit that reaches its registers well before the latest
# one, by buffers in front of its clock input
# Each unit's registers are measured on the placed wires at the given
# corner, and the latest unit of each clock before any padding sets its
# target. A unit keeps its registers as its name, since its input cell
# changes as buffers go in. The first pass takes a buffer as 0.12 ns, more
# than one adds in front of a leaf buffer, so that few units pass the
# target; later passes take each unit's own delay per buffer from the pass
# before, and take buffers out of a unit that went past the target.
proc pad_clock_units {corner tolerance passes {target_mode latest}} {
    set block [ord::get_db_block]
    set count 0
    set targets {}
    set registers {}
    set history {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set units {}
        set cells {}
        foreach inst [$block getInsts] {
            if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
                continue
            }
            set unit [clock_unit_of $inst]
            if {$unit eq "NULL"} {
                continue
            }
            set pin "[$inst getName]/CLK"
            set clocks [dict keys [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]]
            if {[llength $clocks] != 1} {
                continue
            }
            dict lappend units [list [lindex $clocks 0] [$unit getName]] $pin
        }
        set times {}
        dict for {key pins} $units {
            lassign $key clock unit_name
            set name [list $clock [lindex [lsort $pins] 0]]
            dict set times $name [mean_pin_arrival $pins $clock $corner]
            dict set cells $name $unit_name
        }
        if {$pass == 0 && $target_mode eq "latest"} {
            dict for {name time} $times {
                set clock [lindex $name 0]
                if {![dict exists $targets $clock] || $time > [dict get $targets $clock]} {
                    dict set targets $clock $time
                }
            }
        } elseif {$pass == 0} {
            # The mean over the registers
            set sums {}
            dict for {key pins} $units {
                set clock [lindex $key 0]
                set name [list $clock [lindex [lsort $pins] 0]]
                dict incr registers $clock [llength $pins]
                if {![dict exists $sums $clock]} {
                    dict set sums $clock 0.0
                }
                dict set sums $clock [expr {[dict get $sums $clock] + [llength $pins] * [dict get $times $name]}]
            }
            dict for {clock sum} $sums {
                dict set targets $clock [expr {$sum / [dict get $registers $clock]}]
            }
        }
        set shorts {}
        set added 0
        set removed 0
        set new_history {}
        set to_pad {}
        dict for {name time} $times {
            set clock [lindex $name 0]
            set short [expr {[dict get $targets $clock] - $time}]
            dict lappend shorts $clock $short
            set step 0.12
            if {[dict exists $history $name]} {
                lassign [dict get $history $name] old_time old_buffers
                if {$old_buffers != 0 && ($time - $old_time) / $old_buffers > 0.02} {
                    set step [expr {($time - $old_time) / $old_buffers}]
                }
            }
            set buffers 0
            if {$short > $tolerance} {
                set buffers [expr {max(1, int(floor($short / $step)))}]
                lappend to_pad [list [dict get $cells $name] $buffers]
            } elseif {$short < -$tolerance} {
                # Take out the buffer in front of the unit
                set unit [$block findInst [dict get $cells $name]]
                set input [$unit findITerm [expr {[$unit findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
                set pad [[$input getNet] getFirstOutput]
                if {$pad ne "NULL" && [string match clock_pad_* [[$pad getInst] getName]]} {
                    set pad [$pad getInst]
                    set input_net [[$pad findITerm A] getNet]
                    set output_net [[$pad findITerm X] getNet]
                    foreach iterm [$output_net getITerms] {
                        if {[$iterm getInst] ne $pad} {
                            $iterm disconnect
                            $iterm connect $input_net
                        }
                    }
                    odb::dbInst_destroy $pad
                    odb::dbNet_destroy $output_net
                    set buffers -1
                    incr removed
                }
            }
            dict set new_history $name [list $time $buffers]
        }
        set history $new_history
        # Buffers go in once the removals are done and the wires estimated again
        if {$removed > 0} {
            estimate_parasitics -placement
        }
        foreach item $to_pad {
            lassign $item unit_name buffers
            set unit [$block findInst $unit_name]
            set input [$unit findITerm [expr {[$unit findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
            lassign [$input getAvgXY] found x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            for {set i 0} {$i < $buffers} {incr i} {
                insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list "$unit_name/[[$input getMTerm] getName]"] \
                    -location $location -buffer_name clock_pad_$count -net_name clock_pad_$count
                incr count
            }
            incr added $buffers
        }
        dict for {clock values} $shorts {
            set early 0
            set late 0
            foreach short $values {
                if {$short > $tolerance} {
                    incr early
                } elseif {$short < -$tolerance} {
                    incr late
                }
            }
            set sorted [lsort -real $values]
            puts [format "clock pads: pass %d %s target %.3f ns, %d units, %d early and %d late by more than %.3f ns, from %.3f late to %.3f ns early" \
                $pass $clock [dict get $targets $clock] [llength $values] $early $late $tolerance \
                [expr {-[lindex $sorted 0]}] [lindex $sorted end]]
        }
        puts "clock pads: pass $pass added $added buffers, took out $removed"
        if {$added == 0 && $removed == 0} {
            break
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[string match clock_pad_* [$inst getName]]} {
            incr total
        }
    }
    puts "clock pads: $total buffers"
}

# Clock arrival at a pin on whichever clock reaches it, or nothing
proc pin_arrival_any {pin_name corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {[dict size $arrivals] != 1} {
        return ""
    }
    return [sta::time_sta_ui [dict get [lindex [dict values $arrivals] 0] $corner]]
}
