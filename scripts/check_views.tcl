# Netlist and parasitics of a level

source flow/setup.tcl

# Latest database unless one is named
set layout_dir $::env(LAYOUT_DIR)
set odb ""
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set odb $::env(ODB)
} else {
    foreach stage {final 9_drt 8_grt 7_cts 6_place} {
        if {[file exists $layout_dir/$stage.odb]} {
            set odb $layout_dir/$stage.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    puts "FAIL no database for $design in $layout_dir"
    exit 1
}
puts "views: $design from $odb"
read_db $odb
set block [ord::get_db_block]

# Netlist
write_verilog $build_dir/$design.v
puts "views: wrote $build_dir/$design.v"

# Parasitics of each corner
# Routed wires are extracted with the platform's rules, and capacitance is
# scaled 12% up for the slow corner and 12% down for the fast one, as the
# final stage does. Before routing, the placement estimate stands in for
# both corners.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $build_dir/$design.spef
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $spef
    set kind "extracted"
    set scales {slow 1.12 fast 0.88}
} else {
    set_wire_parasitics
    estimate_parasitics -placement -spef_file $spef
    set kind "estimated from placement"
    set scales {slow 1 fast 1}
}
set source [open $spef]
set nominal [read $source]
close $source
foreach {corner_name scale} $scales {
    set out [open $build_dir/${design}_$corner_name.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $out
    puts "views: wrote $build_dir/${design}_$corner_name.spef ($kind, capacitance x $scale)"
}

# Record the source for the checks that read these views
set record [open $build_dir/$design.source w]
puts $record "database $odb"
puts $record "parasitics $kind"
close $record
