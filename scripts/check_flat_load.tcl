# Flat hierarchy for the checks

# Views of both levels
set views_dir build/checks
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set views_dir $::env(VIEWS_DIR)
}
set corner_name slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner_name $::env(CORNER)
}
if {![dict exists {slow 1 fast 1} $corner_name]} {
    puts "FAIL unknown corner $corner_name (slow or fast)"
    exit 1
}
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner_name]

set inputs {}
foreach level {jte_lane jte_top} {
    foreach suffix [list .v _$corner_name.spef .source] {
        lappend inputs $views_dir/$level/$level$suffix
    }
}
set missing 0
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL missing input $file"
        set missing 1
    }
}
if {$missing} {
    exit 1
}
foreach level {jte_lane jte_top} {
    set record [open $views_dir/$level/$level.source]
    foreach line [split [string trim [read $record]] "\n"] {
        puts "$level: $line"
        if {[regexp {^parasitics (.*)$} $line -> kind]} {
            dict set parasitics_kind $level $kind
        }
    }
    close $record
}

# Cells of the corner
# The SRAM views name their fast corner at -55 C, so they are matched on
# process and voltage.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "load: $corner Liberty"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set sram_corner [join [lrange [split $corner _] 0 1] _]
foreach sram {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
} {
    read_liberty [lindex [glob $kit/sg13g2_sram/lib/${sram}_${sram_corner}_*.lib] 0]
}

# Netlists, lane first so the top links to it
puts "load: netlists"
read_verilog $views_dir/jte_lane/jte_lane.v
read_verilog $views_dir/jte_top/jte_top.v
if {![link_design jte_top]} {
    puts "FAIL the top does not link"
    exit 1
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "jte_lane"} {
        puts "FAIL $lane is not an instance of jte_lane"
        exit 1
    }
}

# Parasitics, the lane's once for each instance
puts "load: parasitics"
read_spef $views_dir/jte_top/jte_top_$corner_name.spef
foreach lane $lanes {
    read_spef -path $lane $views_dir/jte_lane/jte_lane_$corner_name.spef
}

# Clock nets that still drive their registers straight from a pin
# A tree's root buffer takes the pin's only load, and Liberty limits every
# net to a fanout of 8, so more loads than that mean no tree yet.
proc clock_nets_without_tree {} {
    set nets {}
    foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} {
        lappend nets $port [get_nets $port]
    }
    foreach lane $::lanes {
        foreach pin {core_clk lane_clk} {
            lappend nets $lane/$pin [get_nets $lane/$pin]
        }
    }
    set untreed {}
    foreach {name net} $nets {
        set loads 0
        foreach load [get_pins -quiet -of_objects $net] {
            if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                incr loads
            }
        }
        if {$loads > 8} {
            lappend untreed [list $name $loads]
        }
    }
    return $untreed
}
