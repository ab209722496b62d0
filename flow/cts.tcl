# Clock trees and timing repair

source flow/setup.tcl
source flow/report_stage.tcl
load_stage $build_dir/6_place.odb
set report $build_dir/reports/7_cts.rpt

# Clone each clock gate whose registers lie on both sides of the lane's row
# of tables
# Metal2 to Metal4 cannot cross a table, so a gated-clock net that reaches
# across the row is routed round it, through the channel between the tables
# or the strip east of them, while the tree builder counts it straight. In
# lane run 17 one such net (clkbuf_3_7_0 of the stimulus gate, south of the
# tables, driving five leaf buffers north of them) took 0.65 ns and set the
# top of the lane's 0.742 ns core_clk spread. A clone of the gate, on the
# far side and with the same enable, test enable and clock, drives the
# registers there, so that each gated tree stays on one side; the ungated
# tree comes in from the core_clk pin at the north edge and reaches both
# sides anyway. Equivalence takes cloned clock gates as enables.
if {$design eq "jte_lane"} {
    set block [ord::get_db_block]
    set table_y0 {}
    set table_y1 {}
    foreach table [insts_of RM_IHPSG13_1P_*] {
        set box [$table getBBox]
        lappend table_y0 [ord::dbu_to_microns [$box yMin]]
        lappend table_y1 [ord::dbu_to_microns [$box yMax]]
    }
    set table_y0 [tcl::mathfunc::min {*}$table_y0]
    set table_y1 [tcl::mathfunc::max {*}$table_y1]
    puts [format "cts: row of tables from y %.1f to %.1f um" $table_y0 $table_y1]
    set cloned 0
    foreach gate [insts_of sg13g2_slgcp_*] {
        set gclk [[$gate findITerm GCLK] getNet]
        lassign [$gate getLocation] gate_x gate_y
        set gate_north [expr {[ord::dbu_to_microns $gate_y] > $table_y1}]
        set far {}
        set far_x 0
        set far_y 0
        foreach iterm [$gclk getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set y_um [ord::dbu_to_microns $y]
            if {($gate_north && $y_um < $table_y0) || (!$gate_north && $y_um > $table_y1)} {
                lappend far $iterm
                set far_x [expr {$far_x + $x}]
                set far_y [expr {$far_y + $y}]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set side [expr {$gate_north ? "south" : "north"}]
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
        foreach pin {GATE CLK SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$gclk getName]_$side"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $clone_net
        }
        set count [llength $far]
        $clone setLocation [expr {int($far_x / $count)}] [expr {int($far_y / $count)}]
        $clone setPlacementStatus PLACED
        puts "cts: [$gate getName] cloned as [$clone getName] for its $count registers $side of the tables"
        incr cloned
    }
    puts "cts: $cloned clock gates cloned"
    detailed_placement
}

# Split the gates into leaf groups
source flow/clock_gates.tcl
split_clock_gates 8 150 sg13g2_buf_8
detailed_placement

# Build the free trees
# Liberty's fanout limit of 8 holds for clock buffers too, so no leaf cluster
# has more than 8 sinks. The trees carry no non-default rule, because timing
# repair after the tree stops on one (ODB-0445). The gates are sinks of the
# free trees, and the tree builder adds no dummy loads, which drew power
# without a register behind them.
#
# At the top the lanes come off the core clock while the tree is built, and
# the tree builder takes every sink into one tree (-no_insertion_delay).
# With insertion delays it builds a second tree for the gates and tables,
# on which the lanes hang too, so that the delay that the top's registers
# need to meet the lanes' (delay_top_registers) reached only the ungated
# registers: the first top run with gates had 1.76 ns of core_clk spread.
set tree_options {}
set lane_clock_pins {}
if {$design eq "jte_top"} {
    set tree_options -no_insertion_delay
    foreach lane [insts_of jte_lane] {
        set iterm [$lane findITerm core_clk]
        lappend lane_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: building the clock trees"
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none -clk_nets [clock_root_nets] -dont_use_dummy_load \
    {*}$tree_options
set core_clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
foreach iterm $lane_clock_pins {
    $iterm connect $core_clock_net
}
estimate_parasitics -placement

# Buffer the long wires to the lanes at once, since the gates are balanced
# on the arrivals below
if {$design eq "jte_top"} {
    repair_clock_nets -max_wire_length 400
    estimate_parasitics -placement
}

# Tap the SRAM clocks early
# The tree builder delays the SRAM clock pins to the registers' insertion
# with a chain of delay buffers. An SRAM's read path binds (5.0 to 5.6 ns
# clock to output) while its inputs have time to spare, so each SRAM clock
# pin moves to the net ahead of the first delay buffer on its way from the
# root, and the unloaded buffers go.
set block [ord::get_db_block]
foreach sram [insts_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set tap $net
        set upstream $net
        while {1} {
            set driver [$upstream getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set upstream [$input getNet]
            if {[string match delaybuf_* [[$driver getInst] getName]]} {
                set tap $upstream
            }
        }
        if {$tap ne $net} {
            puts "cts: [$sram getName]/[[$iterm getMTerm] getName] tapped from [$tap getName]"
            $iterm disconnect
            $iterm connect $tap
        }
    }
}

# Remove tree buffers left without a load
proc remove_unloaded_clock_buffers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(delaybuf|clkbuf)_} [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                set removed 1
            }
        }
    }
}
remove_unloaded_clock_buffers $block
estimate_parasitics -placement

# A buffer beside each SRAM clock pin
# An early tap sits on a long upper branch of the tree, whose slew is over
# the SRAM's own limit at its pin (0.512 ns against 0.476 at the slow corner
# in lane run 11).
set count 0
foreach sram [insts_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
        if {[$iterm getNet] eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list "[$sram getName]/[[$iterm getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_$count -net_name sram_clock_$count
        incr count
    }
}
puts "cts: $count SRAM clock pins buffered"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/lane_clock_tap.tcl

# A buffer beside each register that the tree builder hung on a branch net
# Such a flop sits at the end of a long branch wire beside the leaf buffers,
# and its clock pin's slew broke sign-off's 150 ps limit at the typical
# corner (292 ps at u_stim.u_nco.wander_index[0] in lane run 12, on a branch
# driving five leaf buffers).
# With gates set, a net that also drives a clock gate counts as a branch.
set ::branch_clock_count 0
proc buffer_branch_registers {{gates 0}} {
    set block [ord::get_db_block]
    set count $::branch_clock_count
    set first $count
    set branch_nets {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock_pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set on_branch 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![string match clkload* [$load getName]]
                    && ([string match sg13g2_buf_* $load_master] || ($gates && [string match sg13g2_*lgcp* $load_master]))} {
                set on_branch 1
                break
            }
        }
        if {$on_branch && $gates} {
            lassign [$clock_pin getAvgXY] found x y
            dict lappend branch_nets [$net getName] [list "[$inst getName]/CLK" $x $y]
        } elseif {$on_branch} {
            lassign [$clock_pin getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list "[$inst getName]/CLK"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name branch_clock_$count -net_name branch_clock_$count
            incr count
        }
    }
    # With gates, the registers of one branch net share one buffer, placed
    # among them.
    if {$gates} {
        dict for {net_name entries} $branch_nets {
            set x 0.0
            set y 0.0
            set pins {}
            foreach entry $entries {
                lassign $entry pin px py
                lappend pins $pin
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            set n [llength $pins]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                -location [list [ord::dbu_to_microns [expr {int($x / $n)}]] [ord::dbu_to_microns [expr {int($y / $n)}]]] \
                -buffer_name branch_clock_$count -net_name branch_clock_$count
            incr count
        }
    }
    set ::branch_clock_count $count
    puts "cts: [expr {$count - $first}] registers on branch nets buffered"
}

# Size the leaf buffers for their registers, then balance the gated
# registers against the ungated ones
# In the lane each gate moves up its branch to the net that brings its
# registers nearest the ungated ones. The top's one tree spans the die and
# its upper nets are long: in top run 15 that moved 273 of 281 gates onto
# them, whose load then slowed every sink below, and core_clk spread 1.02 ns
# at the tree stage, with the ungated registers alone over 0.58 ns, the
# latest behind repeaters on long leaf wires. The top's gates therefore stay
# where the tree builder put them, and every clock unit (a gate, or the leaf
# buffer of ungated registers) that reaches its registers early is delayed
# to the latest unit by small buffers in front of it. Registers on branch
# nets get their own buffer first, so that each is in a unit.
size_leaf_buffers 0.12
if {$design eq "jte_top"} {
    estimate_parasitics -placement
    buffer_branch_registers 1
    pad_clock_units [lindex $corners 0] 0.05 4
} else {
    balance_clock_gates [lindex $corners 0]
}
remove_unloaded_clock_buffers $block
estimate_parasitics -placement

# Lane clock insertion
# In shift mode one test clock reaches every clock port, and sign-off holds
# each port register within 1.2 ns of the mean register arrival, which the
# core registers set: about 2.3 ns in the lane and 3.4 ns at the top, where
# each lane's core registers are reached through the top's tree. The tree
# builder gives the lane clock about 0.93 ns (lane run 11: its port registers
# 1.27 ns early in the lane's own shift mode). The whole lane tree is
# therefore delayed at its root to 2.3 ns, which with the top's wire to the
# pin keeps the block's lane clock insertion under its 2.7 ns limit, but
# above the plan's 1.4 ns design value. The SerDes inputs, timed from the
# lane clock pin, get the hold delay that this asks for from hold repair.
if {$design eq "jte_lane"} {
    delay_clock_tree lane_clk 2.3 [lindex $corners 0]
}

# Tap each lane's core clock so that its registers meet the top's
if {$design eq "jte_top"} {
    tap_lane_clocks [lindex $corners 0]
    remove_unloaded_clock_buffers $block
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 400
    estimate_parasitics -placement
    pad_lane_clocks [lindex $corners 0]
    delay_top_registers [lindex $corners 0]
    tap_tables_early [lindex $corners 0] 1.8
    remove_unloaded_clock_buffers $block
    estimate_parasitics -placement

    # Ring clock against the core tree
    # For the same shift-mode rule the ring tree, 0.94 ns by the tree builder
    # (top run 2: ring registers 2.34 ns before the mean), is delayed at its
    # root to just before the core registers. The ring's own port budgets
    # count from its registers' mean, so they move with it.
    set core_mean [top_register_mean core_clk [lindex $corners 0]]
    delay_clock_tree ring_clk [expr {$core_mean - 0.3}] [lindex $corners 0]
}
repair_clock_nets

buffer_branch_registers
estimate_parasitics -placement

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Centre the top's clock units again on their mean
# The lane taps, the repeaters and the legalizer move units after padding:
# in top run 16 its registers spread 0.50 ns after them (2.745 to 3.242 ns)
# against units within 0.1 ns before. Units late against the mean lose
# buffers and early ones gain them; a trial of this step on the
# padded tree of top run 16 gave 0.13 ns (2.845 to 2.977 ns).
if {$design eq "jte_top"} {
    pad_clock_units [lindex $corners 0] 0.06 4 mean
    detailed_placement
    estimate_parasitics -placement
}
report_clock_arrivals $build_dir/reports/7_cts_tree.rpt

# Read the constraints again: port delays now count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The SerDes inputs are timed from the lane clock pin, so hold repair puts
# the delay that the lane tree's insertion asks for on those inputs.
puts "cts: repairing setup"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
puts "cts: repairing hold"
repair_timing -hold -hold_margin 0.06

# Legalize the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage $report

save_stage 7_cts
