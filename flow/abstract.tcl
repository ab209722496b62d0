# Lane views for the top

set ::abstract_views 1
source flow/setup.tcl
source flow/report_stage.tcl
set stage $::env(VIEW_STAGE)
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
load_stage $build_dir/$stage.odb

# Physical view. The lane holds nothing on TopMetal1 but its supply straps, so
# the view drops that layer's obstruction and the top's straps run on over
# the pins.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.full
    set source [open $build_dir/$design.lef.full]
    set view [open $build_dir/$design.lef w]
    set in_obstruction 0
    set skip 0
    foreach line [split [string trimright [read $source]] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        }
        if {!$skip} {
            puts $view $line
        }
    }
    close $source
    close $view
    file delete $build_dir/$design.lef.full
    exit
}

# Timing view of one corner. From the routed lane the clocks are
# propagated, so each arc and the clock pins' insertion count the lane's own
# tree, with the corner's extracted parasitics. Views from placement have
# ideal clocks and leave that insertion out.
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    # The typical corner takes the extraction as it is.
    set spef $build_dir/final.spef
    if {$corner ne "typ_1p20V_25C"} {
        set spef $build_dir/final_$corner.spef
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# Register arrivals behind the clock pins, for the top's clock tree, at the
# corners that the top's stages load. The pins have no driver here, since the
# top's own timing counts its driver into the pin's load: the buf_8 driver
# that the flow gave them up to top run 7 counted 0.165 ns twice at the slow
# corner (0.042 ns at the fast one), and the top then clocked its registers
# that much after the lanes' in flat timing. Each pin gets instead the clock
# slew that the top's tree gave it in top run 7 (core_clk 0.21 to 0.24 ns slow
# and 0.08 to 0.15 ns fast, lane_clk 0.04 to 0.05 ns slow and 0.02 ns fast).
if {$stage eq "final" && $corner ne "typ_1p20V_25C"} {
    set process [lindex [split $corner _] 0]
    set_input_transition [dict get {slow 0.23 fast 0.12} $process] [get_ports core_clk]
    set_input_transition [dict get {slow 0.05 fast 0.02} $process] [get_ports lane_clk]
    set arrivals $build_dir/${design}_${corner}_arrivals.rpt
    file delete $arrivals
    report_line $arrivals "register and macro clock arrivals of $design at $corner, clock pins undriven"
    report_clock_arrivals $arrivals
}
