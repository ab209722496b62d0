# Mean clock arrival at the top's registers, which the port budgets count from
#
# The top's SDC times its mapper, ring and scan ports from the register whose
# clock arrival lies nearest the mean over the top's own registers (the SDC
# helper's at_mean_arrival; SRAMs and lanes are left out). This script reads
# the routed top at one corner (CORNER: slow_1p08V_125C, typ_1p20V_25C or
# fast_1p32V_m40C) and in one mode (MODE: func or shift), with the
# extraction of the finish stage, and prints that mean for each clock of
# the mode, with the register that the SDC chose. The figures go to the
# insertion table of the integration notes. Run by make port-clock-means.

foreach name {LEVEL BUILD_DIR CORNER MODE LANE_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {$::env(LEVEL) ne "jte_top"} {
    puts "FAIL port clock means are a figure of jte_top"
    exit 1
}
set mode $::env(MODE)
set clocks [dict get {func {core_clk ring_clk} shift {test_clk}} $mode]

source flow/setup.tcl
set odb $build_dir/final.odb
# The finish stage writes the kit's extraction unscaled (typical) and scaled
# for the slow and fast corners.
if {$corner eq "typ_1p20V_25C"} {
    set spef $build_dir/final.spef
} else {
    set spef $build_dir/final_$corner.spef
}
foreach file [list $odb $spef] {
    if {![file exists $file]} {
        puts "FAIL no $file"
        exit 1
    }
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/jte_top_$mode.sdc
set_propagated_clock [all_clocks]

foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "FAIL $clock reaches no register of the top"
        exit 1
    }
    set mean [sta::time_sta_ui [dict get $means [lindex [dict keys $means] 0]]]
    set reference [lindex [at_mean_arrival $clock] end]
    puts [format "port-clock %-5s %-8s %-16s registers %5d  mean %6.3f ns  reference %s" \
        $mode $clock $corner [dict size $pins] $mean [get_full_name $reference]]
}
