# Flat timing of the hierarchy

set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}
set sdc constraints/jte_top_$mode.sdc
if {![file exists $sdc]} {
    puts "FAIL missing input $sdc"
    exit 1
}
source scripts/check_flat_load.tcl
set out_dir $views_dir/flat
file mkdir $out_dir
set report $out_dir/${mode}_$corner_name.rpt
file delete $report
puts "flat timing: mode $mode, corner $corner ($corner_name)"

# Constraints of the top
# Before the clock tree exists, the clocks stay ideal and the SDC's port
# delays count from the clock pins.
set untreed [clock_nets_without_tree]
if {[llength $untreed] == 0} {
    set ::clock_tree_built 1
    puts "flat timing: clocks propagated"
} else {
    puts "flat timing: no clock tree yet, clocks ideal"
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Crossings inside each lane
# The lane's crossing exceptions are applied inside every instance. Its
# lines on the reset ports are left out, because the top's own reset bounds
# reach the same pins.
set crossings [open constraints/jte_lane_crossings.sdc]
set commands {}
set command ""
foreach line [split [read $crossings] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    append command $line "\n"
    if {[info complete $command]} {
        lappend commands $command
        set command ""
    }
}
close $crossings
foreach lane $lanes {
    current_instance $lane
    set applied 0
    foreach command $commands {
        if {[string match *get_ports* $command]} {
            continue
        }
        eval $command
        incr applied
    }
    current_instance
    puts "flat timing: $applied crossing exceptions in $lane"
}
if {$applied == 0} {
    puts "FAIL no crossing exception of the lane was applied"
    exit 1
}

# Annotation
# A driver with loads and no parasitics at all fails once the views are
# extracted. Nets named after a bus port bit come out partly annotated,
# because OpenSTA's SPEF reader cannot resolve their inner nodes, so those
# are counted and reported only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set failures 0
set section ""
set bare {}
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        puts "parasitics: $line"
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    if {$section eq "partial"} {
        incr partial
        continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
        lappend bare $driver
    }
}
puts "parasitics: [llength $bare] drivers with loads and no parasitics, $partial partly annotated"
if {[llength $bare] > 0 && "extracted" in [dict values $parasitics_kind]} {
    puts "FAIL [llength $bare] drivers lack extracted parasitics, first [lindex $bare 0]"
    incr failures
}

# Report a line to the log and the report
proc report_line {line} {
    puts $line
    set out [open $::report a]
    puts $out $line
    close $out
}

# Paths into the report only
proc report_paths {args} {
    sta::redirect_file_append_begin $::report
    report_checks {*}$args -format full_clock_expanded -digits 3
    sta::redirect_file_end
}

# Worst and total slack
puts "flat timing: updating timing"
report_line [format "%-8s %-6s %-6s %10s %12s" mode corner check "WNS (ns)" "TNS (ns)"]
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set verdict ok
    if {$worst < 0} {
        set verdict FAIL
        incr failures
    }
    report_line [format "%-8s %-6s %-6s %10.3f %12.3f  %s" $mode $corner_name $check $worst $total $verdict]
    report_paths -path_delay $side
}

# Worst paths across the partition boundary
# Clock, reset and test-control pins are left out. The resets are bounded
# like crossings and reported with the rest of the slack.
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(core_clk|lane_clk|core_rst_n|lane_rst_n|scan_en|test_mode)$} $name]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend lane_inputs $pin
        } else {
            lappend lane_outputs $pin
        }
    }
}
proc boundary_path {label side through} {
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1]
    if {[llength $paths] == 0} {
        report_line [format "%-34s %-5s %10s" $label $side "no path"]
        return
    }
    set path [lindex $paths 0]
    report_line [format "%-34s %-5s %10.3f  %s -> %s" $label $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_paths -path_delay $side -through $through
}
puts "flat timing: boundary paths"
report_line [format "%-34s %-5s %10s" path check "slack (ns)"]
foreach side {max min} {
    boundary_path "top to lane" $side $lane_inputs
    boundary_path "lane to top" $side $lane_outputs
    foreach lane $lanes {
        boundary_path "read advance to $lane" $side [get_pins $lane/dsk_advance]
    }
}

if {$failures > 0} {
    puts "FAIL flat timing $mode $corner_name: $failures failures, report $report"
    exit 1
}
puts "ok   flat timing $mode $corner_name, report $report"
