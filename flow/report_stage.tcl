# Stage reports after the clock tree

proc report_line {report line} {
    puts $line
    set out [open $report a]
    puts $out $line
    close $out
}

# Insertion and spread of each clock at every corner, over the clock pins
# of registers and, apart, of macros (SRAMs and lanes)
proc report_clock_arrivals {report} {
    set macros [::clock_arrival::macros]
    foreach {kind skip} [list registers $macros macros {}] {
        set arrivals {}
        dict for {clock pins} [::clock_arrival::latencies $skip] {
            dict for {pin corners} $pins {
                set is_macro [expr {[[[$pin instance] cell] name] in $macros}]
                if {($kind eq "macros") != $is_macro} {
                    continue
                }
                dict for {corner time} $corners {
                    dict lappend arrivals "$clock $corner" [sta::time_sta_ui $time]
                }
            }
        }
        dict for {key times} $arrivals {
            lassign $key clock corner
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            report_line $report [format "arrival %-9s %-9s %-16s pins %5d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
                $kind $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }
}

# Worst and total slack per clock and corner, setup and hold
proc report_slack {report} {
    foreach corner_name [sta::scenes] {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach side {max min} {
                set paths [find_timing_paths -path_delay $side -path_group $name -scenes $corner_name \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach path $paths {
                    set total [expr {$total + [get_property $path slack]}]
                }
                set worst [find_timing_paths -path_delay $side -path_group $name -scenes $corner_name]
                set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "inf"}]
                report_line $report [format "slack %-5s %-9s %-16s worst %8.3f  total %10.3f  failing %d" \
                    [expr {$side eq "max" ? "setup" : "hold"}] $name $corner_name $slack $total [llength $paths]]
            }
        }
    }
}

# Paths, limits and the slack summary of a stage
proc report_stage {report} {
    file delete $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_slack $report
    report_clock_arrivals $report
    source flow/utilization.tcl
    lassign [core_utilization] utilization area
    report_line $report [format "utilization %.1f%% of %.0f um2" $utilization $area]
    report_line $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
}
