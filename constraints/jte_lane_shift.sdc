# Lane partition, scan shift mode

source /opt/signoff/sdc.tcl

# Test clock on both clock ports
create_clock -name test_clk -period 40.0 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Shift holds scan on and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the raw resets inactive. The tester keeps them high while shifting, and with test_mode
# they bypass the synchronizers and reach every register, a path that shift never uses.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every data port, with 40% of the test period outside the partition
set outside [at_mean_arrival test_clk]
set outside_delay [expr {0.4 * 40.0}]

set inputs [get_ports {serdes_data[*] serdes_phase[*] reg_valid reg_write reg_addr[*] reg_wdata[*]
                       dsk_bonded dsk_advance map_credit map_fp scan_in[*]}]
set_input_delay {*}$outside -max $outside_delay $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {reg_rvalid reg_rdata[*] dsk_spare dsk_stopped dsk_framed dsk_pos[*] dsk_word[*]
                        dsk_word_valid res_valid res_band[*] res_pp[*] res_ms[*] tie_valid tie_sample[*]
                        map_cn[*] map_valid scan_out[*]}]
set_output_delay {*}$outside -max $outside_delay $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Resets and crossings
# The lane and core trees differ in insertion, so the crossings keep their bounds here too. Shift
# never captures on a crossing's data input, since scan_en selects the scan input.
source constraints/jte_lane_crossings.sdc
