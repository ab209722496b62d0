# Lane clock arrivals seen from the top

# Mean clock arrival at a lane's own registers from its clock pin, from the
# routed lane's view of the corner (written with the timing view)
proc lane_register_mean {clock_pin corner} {
    set file $::env(LANE_DIR)/jte_lane_${corner}_arrivals.rpt
    set lane_report [open $file]
    set text [read $lane_report]
    close $lane_report
    if {![regexp -line "^arrival registers $clock_pin +\\S+ +pins +\\d+ +min +\\S+ +mean +(\\S+)" $text -> mean]} {
        error "$file has no register arrival on $clock_pin"
    }
    return $mean
}

# Each lane's clock pin arrival plus the lane's own register mean, against
# the mean of the top's registers on the same clock
proc report_lane_arrivals {report} {
    set top_means {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend top_means "$clock $corner" [sta::time_sta_ui $time]
            }
        }
    }
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set inst [$pin instance]
            if {[[$inst cell] name] ne "jte_lane"} {
                continue
            }
            set clock_pin [$pin port_name]
            dict for {corner time} $corners {
                set pin_time [sta::time_sta_ui $time]
                set registers [expr {$pin_time + [lane_register_mean $clock_pin $corner]}]
                set line [format "lane %-8s %-9s %-16s pin %6.3f  registers %6.3f ns" \
                    [get_full_name $inst] $clock_pin $corner $pin_time $registers]
                if {[dict exists $top_means "$clock $corner"]} {
                    set times [dict get $top_means "$clock $corner"]
                    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                    append line [format "  top registers %6.3f  difference %+6.3f ns" $top_mean [expr {$registers - $top_mean}]]
                }
                report_line $report $line
            }
        }
    }
}
