# Lane core clock taps in the top's tree

source flow/report_lane.tcl

# Mean arrival of the top's own registers on a clock at one corner
proc top_register_mean {clock corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock arrival at a driver's output pin, midway between early and late
proc pin_arrival {pin_name clock corner} {
    # Bring arrivals up to date after the latest edit
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Move each lane's core_clk pin up its branch to the net whose arrival,
# with the lane's own register insertion added, comes nearest the mean of
# the top's registers. The tree builder balances a lane by the earliest
# sink in its view, which is an SRAM tapped early, so it clocks the lane's
# registers about 1 ns after the top's.
proc tap_lane_clocks {corner} {
    set top_mean [top_register_mean core_clk $corner]
    set target [expr {$top_mean - [lane_register_mean core_clk $corner]}]
    puts [format "cts: top registers at %.3f ns, so lane core_clk pins are wanted at %.3f ns" $top_mean $target]
    foreach lane [insts_of jte_lane] {
        set iterm [$lane findITerm core_clk]
        set net [$iterm getNet]
        set best $net
        set best_error inf
        set upstream $net
        while {$upstream ne "NULL"} {
            set driver [$upstream getFirstOutput]
            if {$driver eq "NULL"} {
                # The port itself drives this net.
                set arrival 0.0
            } else {
                set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
                set arrival [pin_arrival $driver_pin core_clk $corner]
            }
            set error [expr {abs($arrival - $target)}]
            if {$error < $best_error} {
                set best $upstream
                set best_error $error
            }
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
                break
            }
            set input [[$driver getInst] findITerm A]
            set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {$best ne $net} {
            puts "cts: [$lane getName]/core_clk tapped from [$best getName]"
            $iterm disconnect
            $iterm connect $best
        }
    }
}

# Delay the top's register tree by whole buffers until its mean arrival
# meets the lanes' registers, which sit behind a long branch to each lane
proc delay_top_registers {corner} {
    set lane_times [dict values [lane_register_arrivals $corner]]
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
    # Each buffer goes right after the root buffer of the tree.
    set root [[[ord::get_db_block] findNet clknet_0_core_clk] getFirstOutput]
    for {set count 0} {$count < 20} {incr count} {
        set top_mean [top_register_mean core_clk $corner]
        puts [format "cts: lane registers at %.3f ns, top registers at %.3f ns" $lane_mean $top_mean]
        if {$lane_mean - $top_mean < 0.06} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$root getNet] getName] \
            -buffer_name register_delay_$count -net_name register_delay_$count
        estimate_parasitics -placement
    }
}

# Mean register arrival of each lane, seen from the top
proc lane_register_arrivals {corner} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] core_clk] {
        set inst [$pin instance]
        if {[[$inst cell] name] eq "jte_lane"} {
            set arrival [sta::time_sta_ui [dict get $corners $corner]]
            dict set found [get_full_name $inst] [expr {$arrival + [lane_register_mean core_clk $corner]}]
        }
    }
    return $found
}

# Put buffers ahead of each lane that arrives well before the latest one,
# because the lanes nearest the root are reached sooner than those at the ends
proc pad_lane_clocks {corner} {
    set count 0
    for {set round 0} {$round < 8} {incr round} {
        set arrivals [lane_register_arrivals $corner]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set padded 0
        dict for {lane time} $arrivals {
            if {$latest - $time > 0.1} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $lane/core_clk] \
                    -buffer_name lane_clock_delay_$count -net_name lane_clock_delay_$count
                incr count
                set padded 1
            }
        }
        if {!$padded} {
            break
        }
        estimate_parasitics -placement
    }
    dict for {lane time} [lane_register_arrivals $corner] {
        puts [format "cts: %s registers at %.3f ns" $lane $time]
    }
}

# Delay a clock's whole tree by buffers right after its port, until the mean
# arrival at this level's own registers reaches the target
proc delay_clock_tree {clock target corner} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    for {set count 0} {$count < 30} {incr count} {
        set mean [top_register_mean $clock $corner]
        puts [format "cts: %s registers at %.3f ns, wanted at %.3f ns" $clock $mean $target]
        if {$mean >= $target - 0.06} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$bterm getNet] getName] -location $location \
            -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_$count
        estimate_parasitics -placement
    }
}

# Move each table's clock pin up its branch to the net nearest the given lead
# over the mean of the top's registers
# The tables sit in the top's one tree, at the registers' insertion, and an
# SRAM's read path binds while its inputs have time to spare. Release 1.1
# clocked the tables 1.8 ns before the registers.
proc tap_tables_early {corner lead} {
    set target [expr {[top_register_mean core_clk $corner] - $lead}]
    foreach sram [insts_of RM_IHPSG13_*] {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
                continue
            }
            # The buffer beside the pin moves with it.
            set local [$net getFirstOutput]
            if {$local ne "NULL" && [string match sram_clock_* [[$local getInst] getName]]} {
                set iterm [[$local getInst] findITerm A]
                set net [$iterm getNet]
            }
            set best $net
            set best_error inf
            set upstream $net
            while {$upstream ne "NULL"} {
                set driver [$upstream getFirstOutput]
                if {$driver eq "NULL"} {
                    set arrival 0.0
                } elseif {[catch {pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" core_clk $corner} arrival]} {
                    # A table on the ring clock keeps its place.
                    break
                }
                set error [expr {abs($arrival - $target)}]
                if {$error < $best_error} {
                    set best $upstream
                    set best_error $error
                }
                if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                    break
                }
                set upstream [[[$driver getInst] findITerm A] getNet]
            }
            if {$best ne $net} {
                puts "cts: [$sram getName] clock tapped from [$best getName]"
                $iterm disconnect
                $iterm connect $best
            }
        }
    }
}
