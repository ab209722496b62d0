# Placement checks for CI

source flow/setup.tcl
load_stage $build_dir/5_gplace.odb
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Unconstrained endpoints and clocking faults
set setup_report $build_dir/reports/check_setup.rpt
check_setup -verbose > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
check [expr {$findings eq ""}] "check_setup finds nothing (see $setup_report)"

# Macros legal: fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [ord::get_db_core]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    lassign [$inst getOrigin] x y
    check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin]
            || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
        if {!$apart} {
            check 0 "$name overlaps [$other getName]"
        }
    }
}

# Every supply pin on a supply net, and each net's grid connected
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check [expr {[llength $open_supply] == 0}] "[llength $open_supply] supply pins without a net [lrange $open_supply 0 4]"
# Cells are not on their rows yet, so only the grid's own shapes are
# checked here, and every pin once the cells are legal.
foreach net {VDD VSS} {
    check [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "grid of $net connected"
}

if {$failures > 0} {
    puts "check_place: $failures failed"
    exit 1
}
puts "check_place: all passed"
