# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Test clock on every clock port
create_clock -name test_clk -period 40.0 [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Shift holds scan on and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the raw resets inactive. The tester keeps them high while shifting, and with test_mode
# they bypass the synchronizers and reach every register, a path that shift never uses.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {map*_cn[*] map*_valid ring_out_data[*] ring_out_valid}]
set_load 0.010 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every data port, with 40% of the test period outside the block
set outside [at_mean_arrival test_clk]
set outside_delay [expr {0.4 * 40.0}]

set inputs [get_ports {serdes*_data[*] serdes*_phase[*] map*_ready map*_fp ring_in_data[*] ring_in_valid scan_in[*]}]
set_input_delay {*}$outside -max $outside_delay $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {map*_cn[*] map*_valid ring_out_data[*] ring_out_valid scan_out[*]}]
set_output_delay {*}$outside -max $outside_delay $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Resets and crossings
# The ring and core trees differ in insertion, so the crossings keep their bounds here too. Shift
# never captures on a crossing's data input, since scan_en selects the scan input.
source constraints/jte_top_crossings.sdc
