# Session setup for layout stages

set design $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set srams {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Stages after the clock tree load several corners (CORNERS), so that timing
# repair sees setup at the slow corner and hold at the fast one.
set corners [list $corner]
set corner_option {}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
    define_corners {*}$corners
}
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $view_corner]
    }
    read_liberty {*}$corner_option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$view_corner.lib
    # The SRAM views name their fast corner at -55 C, so match on process and voltage.
    set sram_corner [join [lrange [split $view_corner _] 0 1] _]
    foreach sram $srams {
        read_liberty {*}$corner_option [lindex [glob $kit/sg13g2_sram/lib/${sram}_${sram_corner}_*.lib] 0]
    }
    # Lane timing view for the top
    if {$design eq "jte_top"} {
        read_liberty {*}$corner_option $::env(LANE_DIR)/jte_lane_$view_corner.lib
    }
}

# Load a stage
proc load_stage {odb} {
    puts "load $odb"
    read_db $odb
    read_timing_constraints
}

proc read_netlist {netlist} {
    global design kit srams
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    if {$design eq "jte_top"} {
        read_lef $::env(LANE_DIR)/jte_lane.lef
    }
    puts "read $netlist"
    read_verilog $netlist
    link_design $design
    read_timing_constraints
}

# Constraints, with scan_en and test_mode left free in the flow so that shift
# paths are timed and repaired too
proc read_timing_constraints {} {
    set ::free_test_controls 1
    read_sdc $::env(SDC)
    set_wire_parasitics
}

# Wire models. The technology LEF's capacitance is about 2.5 times below
# what the kit's extraction rules give, so placement and repair saw routed
# nets as far too fast (a lane's slack fell from +0.06 ns at global route
# to -3.6 ns once extracted). The layer values are those that the kit's
# LibreLane configuration gives from its own correlation with OpenRCX,
# scaled for each corner: on a routed lane, six long nets had 1.4 to 2.2
# times (median 1.65) the wire capacitance that the global-route estimate
# gave them, in an extraction scaled by 1.12 for the slow corner as
# sign-off does, and 0.88 for the fast one.
# Signals mostly run on Metal2 and Metal3, clock trunks on Metal4 and Metal5.
proc set_wire_parasitics {} {
    foreach corner_name $::corners {
        set scale [dict get {slow 1.6 typ 1.45 fast 1.3} [lindex [split $corner_name _] 0]]
        set option {}
        if {[llength $::corners] > 1} {
            set option [list -corner $corner_name]
        }
        foreach {layer resistance capacitance} {
            Metal1 8.54576e-03 1e-10
            Metal2 2.53519e-03 1.69121e-04
            Metal3 1.54329e-03 1.82832e-04
            Metal4 6.31424e-04 1.66454e-04
            Metal5 6.84051e-04 8.57431e-05
        } {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}] {*}$option
        }
        foreach {via resistance} {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3} {
            set_layer_rc -via $via -resistance $resistance {*}$option
        }
        set_wire_rc -signal -layers {Metal2 Metal3} {*}$option
        set_wire_rc -clock -layers {Metal4 Metal5} {*}$option
    }
}

# Instances by master name
proc insts_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Port names by pattern
proc ports_matching {patterns} {
    set found {}
    foreach port [get_ports -quiet $patterns] {
        lappend found [get_full_name $port]
    }
    return $found
}

proc save_stage {name} {
    global build_dir
    puts "write $build_dir/$name.odb"
    write_db $build_dir/$name.odb
}
