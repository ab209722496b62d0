# Synthesis of one level

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
file mkdir $out/reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read kit cells and SRAMs as black boxes
yosys read_liberty -lib $liberty
set sram_libs {}
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend sram_libs $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    yosys read_liberty -lib [lindex $sram_libs end]
}

# Elaborate the RTL
# The top sees each lane partition as a hardened macro, so jte_lane stays a black box there.
set elaborate [list --top $level -j $::env(THREADS)]
if {$level ne "jte_lane"} {
    lappend elaborate --blackboxed-module jte_lane
}
yosys read_slang {*}$elaborate {*}$::env(RTL_FILES)
yosys hierarchy -check -top $level
yosys proc
yosys flatten

# Drop the RTL's assertions, which serve simulation only
yosys chformal -remove

# Drop the lane's default parameter, which the hardened macro does not have
if {$level ne "jte_lane"} {
    yosys setparam -unset BANDS t:jte_lane
}

# Keep crossing registers apart
# Synthesis would otherwise merge a Gray bit with the equal bit of its binary count, or two
# synchronizers of one signal, and the crossing constraints and checks would lose their names.
yosys select -set crossing_registers w:*_gray* w:*.stage1* w:*.stage2* %u %ci1 t:*dff* %i
yosys setattr -set keep 1 @crossing_registers
yosys select -clear

# Map generic logic
yosys synth -top $level -flatten -nofsm -noabc
yosys opt_clean -purge

# Name each flop after its register bit
yosys splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Selections as lists of names
proc selection_names {selection} {
    set listing $::out/reports/selection.txt
    yosys select -write $listing {*}$selection
    set file [open $listing]
    set names [split [read -nonewline $file] \n]
    close $file
    file delete $listing
    return $names
}

# Keep port, lane-port and crossing registers on the free-running clock
# Their enables go back into the data path. The clock-gating pass takes only
# whole modules, so it cannot be given a selection. At the top, the
# registers that load a lane's output pin stay free too: some of those pins
# are constant in the lane's timing view (res_band, the top bits of res_pp),
# and a register loading one without its hold multiplexer was an endpoint
# that no path reached (56 of them in the top's early sign-off).
set enable_flops {t:$_DFFE_* t:$_SDFFE_* t:$_SDFFCE_* %u %u}
yosys select -set port_flops {o:*} {%ci1:+[Q]} {*}$enable_flops %i
yosys select -set lane_port_flops {t:jte_lane} {%co1} {w:*} %i {%co1:+[D]} {*}$enable_flops %i
# The capture registers of the top's ring crossings, as the crossing
# constraints list them, stay free as well: an enable that holds a reply bit
# from the other clock would make a gate's enable the crossing's end.
set crossing_names {*_gray* *overflow_toggle* *stage1* *stage2* u_ring.* u_bus.take_address* capture_address*
                    capture_buffer* mask_write* mask_sram_wdata* regs_dropped*}
set crossing_patterns {}
foreach name $crossing_names {
    lappend crossing_patterns n:$name
}
yosys select -set crossing_flops {*}$enable_flops {*}$crossing_patterns {*}[lrepeat [expr {[llength $crossing_names] - 1}] %u] %i
yosys dffunmap -ce-only @port_flops @lane_port_flops @crossing_flops
yosys select -clear

# Gate the clock of each register group that shares an enable
# A group smaller than min_group keeps its hold multiplexers. Each new gate's
# test enable follows scan_en, so that every chain shifts in shift mode.
set min_group 2
set free_gates [selection_names t:sg13g2_slgcp_1]
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $min_group
set new_gates 0
yosys cd $level
foreach gate [selection_names t:sg13g2_slgcp_1] {
    if {$gate ni $free_gates} {
        yosys connect -port [lindex [split $gate /] end] SCE scan_en
        incr new_gates
    }
}
yosys cd
puts "synth: $new_gates clock gates inserted for groups of $min_group registers or more"

# Map flops
# Every IHP flop has a reset pin, so a flop without reset gets its RESET_B tied high.
set dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $liberty {*}$dont_use_args
yosys opt
yosys setundef -zero

# Map logic for area
# The area mapping gave faster placed logic than a delay script on this kit. ABC inserts no
# buffers here, and the placer's repair sizes the drivers.
yosys abc -liberty $liberty {*}$dont_use_args \
    -script "+strash;dch -f;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
yosys opt_clean -purge

# Tie constants and split buses for OpenROAD
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys splitnets
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge

# Flops named like the port bit that they drive
# Such a flop shares its name with the port's net, and sign-off's parasitics
# reader then took the net's inner nodes for pins of the flop ("pin
# reg_rdata[18]:10 not found"): 152 to 167 output nets of a lane and 74 of
# the top went without parasitics, which stopped the power and IR checks.
# These flops get the suffix _reg.
set port_names [selection_names o:*]
set renamed 0
yosys cd $level
foreach cell [selection_names {t:sg13g2_df* t:sg13g2_sdf*}] {
    # Output ports stay whole buses, so a flop reg_rdata[18] matches the port reg_rdata.
    regsub {\[[0-9]+\]$} $cell {} base
    if {$cell in $port_names || $base in $port_names} {
        set name [lindex [split $cell /] end]
        yosys rename "\\$name" "\\${name}_reg"
        incr renamed
    }
}
yosys cd
puts "synth: $renamed flops named like their output port renamed"

# Check the netlist
yosys tee -o $out/reports/synth_check.txt check -assert -mapped

# Report cells and area
set stat_args [list -liberty $liberty]
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
yosys tee -q -o $out/reports/synth_stat.txt stat {*}$stat_args

# Count cells without buffers and ties
proc count {selection} {
    set listing $::out/reports/selection.txt
    yosys select -write $listing {*}$selection
    set file [open $listing]
    set names [read -nonewline $file]
    close $file
    file delete $listing
    return [llength [split $names \n]]
}
set all_cells [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count {t:sg13g2_df* t:sg13g2_sdf*}]
set macros [count {t:RM_IHPSG13_* t:jte_lane}]
set summary [open $out/reports/synth_cells.txt w]
puts $summary "level $level"
puts $summary "cells $all_cells"
puts $summary "logic_cells [expr {$all_cells - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "flops $flops"
puts $summary "macros $macros"
close $summary
puts "synth: $level has $all_cells cells, [expr {$all_cells - $buffers - $ties}] without buffers and ties, $flops flops, $macros macros"

# Write the netlist
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
