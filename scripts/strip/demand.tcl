# Top strip: lane nets by group and east-west demand across vertical cuts
set odb $::env(ODB)
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {v} { return [expr {double($v) / $::dbu}] }

# Strip bounds: north edge of the lanes to the core top
set lane_top 0
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jte_lane"} {
        lappend lanes $inst
        set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
    }
}
set core [$block getCoreArea]
puts [format "strip y %.2f to %.2f um (%.2f um)" [um $lane_top] [um [$core yMax]] [um [expr {[$core yMax] - $lane_top}]]]

# Group of a lane pin
proc group_of {name} {
    foreach {pattern group} {
        reg_valid  register_request reg_write register_request reg_addr register_request reg_wdata register_request
        reg_rvalid register_reply reg_rdata register_reply
        dsk_word deskew_word dsk_ deskew_control res_ results tie_ tie map_ mapper scan_ test test_ test
        core_ clock_reset lane_ lane_input serdes lane_input} {
        if {[string match ${pattern}* $name]} { return $group }
    }
    return other
}

# Pin positions of a net
proc net_xs {net} {
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { set box [[$iterm getInst] getBBox]; set x [$box xCenter] }
        lappend xs $x
    }
    foreach bterm [$net getBTerms] {
        lappend xs [[$bterm getBBox] xCenter]
    }
    return $xs
}

# Lane pins: group, count, and the spread of the far ends
array set group_count {}
array set group_span {}
set lane_nets {}
foreach lane $lanes {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
        set group [group_of [[$iterm getMTerm] getName]]
        dict set lane_nets [$net getName] $group
        incr group_count([$lane getName],$group)
    }
}
foreach lane $lanes {
    set line [format "%-8s" [$lane getName]]
    foreach group {register_request register_reply deskew_word deskew_control results tie mapper test clock_reset lane_input other} {
        set n 0
        if {[info exists group_count([$lane getName],$group)]} { set n $group_count([$lane getName],$group) }
        append line [format " %s=%d" $group $n]
    }
    puts $line
}

# Demand across cuts every 100 um
set x0 [$core xMin]
set x1 [$core xMax]
set step [expr {100 * $dbu}]
set cuts {}
for {set x [expr {$x0 + $step}]} {$x < $x1} {incr x $step} { lappend cuts $x }
array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set xs [net_xs $net]
    if {[llength $xs] < 2} { continue }
    set lo [tcl::mathfunc::min {*}$xs]
    set hi [tcl::mathfunc::max {*}$xs]
    set kind top
    if {[dict exists $lane_nets [$net getName]]} { set kind [dict get $lane_nets [$net getName]] }
    if {$kind in {lane_input}} { continue }
    foreach cut $cuts {
        if {$lo < $cut && $hi > $cut} {
            if {![info exists demand($cut,$kind)]} { set demand($cut,$kind) 0 }
            incr demand($cut,$kind)
        }
    }
}
puts "cut_x_um lane_nets top_nets total  by group"
foreach cut $cuts {
    set lane 0; set top 0; set detail ""
    foreach key [array names demand $cut,*] {
        set kind [lindex [split $key ,] 1]
        if {$kind eq "top"} { incr top $demand($key) } else { incr lane $demand($key); append detail " $kind=$demand($key)" }
    }
    puts [format "%8.0f %6d %6d %6d %s" [um $cut] $lane $top [expr {$lane + $top}] $detail]
}
