# Gray bus delay and spread over the flat hierarchy

source scripts/check_flat_load.tcl
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)] && $::env(CHECKS_DIR) ne ""} {
    set checks_dir $::env(CHECKS_DIR)
}
set out_dir $checks_dir/gray
file mkdir $out_dir
set report $out_dir/$corner_name.rpt
set paths_report $out_dir/${corner_name}_paths.rpt
file delete $report $paths_report
puts "gray: corner $corner ($corner_name)"

# Break one bit on request, to show that the check can fail
# DAMAGE=gray feeds bit 4 of u_lane2's write pointer to its synchronizer
# through sixteen buffers, each loaded with 15 fF.
set damaged_nets {}
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    if {$::env(DAMAGE) ne "gray"} {
        puts "FAIL unknown damage $::env(DAMAGE)"
        exit 1
    }
    set data_pin [get_pins {u_lane2/u_rx.u_sync_wptr.stage1[4]/D}]
    set net [get_nets -of_objects $data_pin]
    lappend damaged_nets [get_full_name $net]
    disconnect_pin $net $data_pin
    for {set i 0} {$i < 16} {incr i} {
        make_instance u_lane2/damage_buffer_$i [get_lib_cells */sg13g2_buf_1]
        connect_pin $net u_lane2/damage_buffer_$i/A
        set net [make_net u_lane2/damage_net_$i]
        connect_pin $net u_lane2/damage_buffer_$i/X
        set_load 0.015 $net
        lappend damaged_nets u_lane2/damage_net_$i
    }
    connect_pin $net $data_pin
    puts "damage: u_lane2/u_rx.u_sync_wptr.stage1\[4\]/D behind sixteen buffers"
}

# Functional constraints of the top
set untreed [clock_nets_without_tree]
if {[llength $untreed] == 0} {
    set ::clock_tree_built 1
}
read_sdc constraints/jte_top_func.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
    puts "gray: clocks propagated"
} else {
    puts "gray: no clock tree yet, clocks ideal"
}

# Annotation
# Every driver with loads must carry parasitics from one of the two SPEFs.
# Nets named after a bus port bit come out partly annotated (see the flat
# timing script), so those are counted only. Nets made by DAMAGE carry a set
# load instead and are left out.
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
    if {[llength $pin] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL" || [get_full_name $net] in $damaged_nets} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend bare $driver
    }
}
puts "gray: [llength $bare] drivers with loads and no parasitics, $partial partly annotated"
if {[llength $bare] > 0 && "extracted" in [dict values $parasitics_kind]} {
    puts "FAIL [llength $bare] drivers lack extracted parasitics, first [lindex $bare 0]"
    incr failures
}

# Gray buses and their first stages
# The phase is registered twice on lane_clk before it crosses (phase_port,
# then phase_gray), so its crossing starts at phase_gray like the others.
# The leg from the top's serdesN_phase pins to phase_port is a lane_clk path
# that setup and hold judge. It is measured with the same columns and is not
# held to the crossing limits.
set buses {
    wptr         {9  u_rx.wptr_gray  u_rx.u_sync_wptr.stage1}
    rptr         {9  u_rx.rptr_gray  u_rx.u_sync_rptr.stage1}
    words        {16 u_rx.words_gray u_rx.u_sync_words.stage1}
    phase        {7  u_rx.phase_gray u_rx.u_sync_phase.stage1}
    serdes_phase {7  serdesN_phase   u_rx.phase_port}
}
set spread_limit 1.0
set delay_limit 6.0

# Launch pins of a bus by bit index, with the startpoint's name
# A register launches from its clock pin, the phase pins from the top port.
proc launch_pins {lane pattern} {
    set found {}
    if {[string match serdes* $pattern]} {
        regexp {\d$} $lane number
        foreach port [get_ports -quiet [string map [list N $number] $pattern]*] {
            if {[regexp {\[(\d+)\]$} [get_full_name $port] -> bit]} {
                dict set found $bit [list $port [get_full_name $port]]
            }
        }
        return $found
    }
    foreach cell [get_cells -quiet "$lane/$pattern*"] {
        if {[regexp {\[(\d+)\]$} [get_full_name $cell] -> bit]} {
            dict set found $bit [list [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] [get_full_name $cell]]
        }
    }
    return $found
}

# Data pins of the first stage by bit index
proc capture_pins {lane pattern} {
    set found {}
    foreach cell [get_cells -quiet "$lane/$pattern*"] {
        if {[regexp {\[(\d+)\]$} [get_full_name $cell] -> bit]} {
            dict set found $bit [get_pins -of_objects $cell -filter "lib_pin_name==D"]
        }
    }
    return $found
}

# Collect every bit before timing is updated
# Each bit gets its own set_max_delay and set_min_delay with
# -ignore_clock_latency, which outrank the crossing bounds, so the reported
# arrival at D counts from the launching edge without the clock's insertion.
# All are set first, because each new exception makes the next report time
# the whole design again.
set bits {}
foreach lane $lanes {
    foreach {bus spec} $buses {
        lassign $spec width launch_pattern capture_pattern
        set launches [launch_pins $lane $launch_pattern]
        set captures [capture_pins $lane $capture_pattern]
        set missing {}
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $launches $bit] || ![dict exists $captures $bit]
                || [llength [lindex [dict get $launches $bit] 0]] != 1 || [llength [dict get $captures $bit]] != 1} {
                lappend missing $bit
                continue
            }
            lassign [dict get $launches $bit] from start
            set to [dict get $captures $bit]
            set_max_delay 100.0 -ignore_clock_latency -from $from -to $to
            set_min_delay 0.0 -ignore_clock_latency -from $from -to $to
            dict set bits $lane $bus $bit [list $from $to $start]
        }
        set extra [expr {max([dict size $launches], [dict size $captures]) - $width}]
        if {[llength $missing] > 0 || $extra > 0} {
            puts "FAIL $lane $bus: bits {$missing} missing, $extra beyond the $width expected"
            incr failures
        }
    }
}

# Time one bit on one side
# Returns the data path delay, the launch time (the input delay at a port,
# otherwise 0) and the report, or an empty list when no bounded path from
# the expected launch exists.
proc bit_path {from to start_name side} {
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $side -format full -digits 4
    set text [regsub -all -line {^Warning .*\n} [sta::redirect_string_end] ""]
    if {![regexp {Path Group: path delay} $text]
        || ![regexp {Startpoint: (\S+)} $text -> start]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
        return {}
    }
    if {$start ne $start_name} {
        return {}
    }
    set launch 0.0
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $text -> launch
    return [list [expr {$arrival - $launch}] $launch $text]
}

# Append text to a report file
proc report_append {file text} {
    set out [open $file a]
    puts $out $text
    close $out
}

# Measure every bit, latest arrival on the max side, earliest on the min side
# A port's arrival counts from the lane clock edge at the pin, so both sides
# add the max input delay to the port's own path, to keep the SerDes's
# window out of the spread.
puts "gray: updating timing"
set header [format "%-8s %-12s %4s %9s %9s %9s %6s %9s %6s  %s" \
    lane bus bits earliest latest spread limit delay limit result]
set rows {}
dict for {lane lane_bits} $bits {
    dict for {bus bus_bits} $lane_bits {
        set measured {}
        dict for {bit pins} $bus_bits {
            lassign $pins from to start
            set late [bit_path $from $to $start max]
            set early [bit_path $from $to $start min]
            if {$late eq "" || $early eq ""} {
                puts "FAIL $lane $bus bit $bit: no bounded path from [get_full_name $from] to [get_full_name $to]"
                incr failures
                continue
            }
            lassign $late late_delay input_delay late_text
            lassign $early early_delay - early_text
            dict set measured $bit [list [expr {$input_delay + $early_delay}] [expr {$input_delay + $late_delay}] \
                $late_delay $early_text $late_text]
            puts [format "bit      %-8s %-12s %2d  earliest %7.3f  latest %7.3f  delay %7.3f" $lane $bus $bit \
                [expr {$input_delay + $early_delay}] [expr {$input_delay + $late_delay}] $late_delay]
        }
        if {[dict size $measured] == 0} {
            continue
        }

        # Spread and delay of the bus
        set earliest ""
        set latest ""
        set delay ""
        dict for {bit figures} $measured {
            lassign $figures early late late_delay
            if {$earliest eq "" || $early < [lindex $earliest 0]} {
                set earliest [list $early $bit]
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late $bit]
            }
            if {$delay eq "" || $late_delay > $delay} {
                set delay $late_delay
            }
        }
        set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        if {$bus eq "serdes_phase"} {
            set result reported
            set limits [list - -]
        } else {
            set result ok
            set limits [list $spread_limit $delay_limit]
            if {$spread > $spread_limit} {
                set result FAIL
                incr failures
            }
            if {$delay > $delay_limit} {
                set result FAIL
                incr failures
            }
        }
        lappend rows [format "%-8s %-12s %4d %9.3f %9.3f %9.3f %6s %9.3f %6s  %s" $lane $bus [dict size $measured] \
            [lindex $earliest 0] [lindex $latest 0] $spread [lindex $limits 0] $delay [lindex $limits 1] $result]

        # Paths of the latest and the earliest bit
        report_append $paths_report "$lane $bus latest bit [lindex $latest 1]\n"
        report_append $paths_report [lindex [dict get $measured [lindex $latest 1]] 4]
        report_append $paths_report "$lane $bus earliest bit [lindex $earliest 1]\n"
        report_append $paths_report [lindex [dict get $measured [lindex $earliest 1]] 3]
    }
}

# Table of every lane and bus
puts ""
report_append $report "gray buses, corner $corner ($corner_name)"
report_append $report "jte_lane: [dict get $parasitics_kind jte_lane] parasitics, jte_top: [dict get $parasitics_kind jte_top] parasitics"
report_append $report "arrivals in ns from the launching clock edge without insertion; serdes_phase from the lane clock edge at the pin, max input delay added"
report_append $report $header
puts $header
foreach row $rows {
    report_append $report $row
    puts $row
}

if {$failures > 0} {
    report_append $report "FAIL gray buses $corner_name: $failures failed items"
    puts "FAIL gray buses $corner_name: $failures failed items, report $report"
    exit 1
}
report_append $report "ok   gray buses $corner_name"
puts "ok   gray buses $corner_name: every spread within $spread_limit ns and every delay within $delay_limit ns, report $report"
