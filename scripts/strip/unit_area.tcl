# Cell area of each top unit from a synthesis that keeps the hierarchy
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
yosys read_liberty -lib $liberty
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    yosys read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
yosys read_slang --keep-hierarchy --top jte_top --blackboxed-module jte_lane {*}$::env(RTL_FILES)
yosys hierarchy -check -top jte_top
yosys proc
yosys chformal -remove
yosys synth -top jte_top -nofsm -noabc
yosys dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
yosys opt
yosys abc -liberty $liberty -script "+strash;dch -f;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
yosys opt_clean -purge
yosys tee -o $::env(OUT)/unit_area.txt stat -liberty $liberty
