# Lane partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clock, at the fastest recovered rate
create_clock -name lane_clk -period 11.95 [get_ports lane_clk]
set_clock_uncertainty -setup 0.36 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# Test controls
if {[info exists ::free_test_controls]} {
    # The flow leaves scan_en and test_mode free so that shift paths get hold repair. It times them
    # and the raw resets from the clocks they reach, so that no endpoint is left unconstrained, with
    # the delay bounded like a crossing and hold cut.
    set controls [get_ports {scan_en test_mode core_rst_n lane_rst_n}]
    set_input_delay 0.0 -clock core_clk $controls
    set_input_delay 0.0 -clock lane_clk -add_delay $controls
    set_max_delay 6.0 -ignore_clock_latency -from $controls
    set_false_path -hold -from $controls
} else {
    # Functional mode holds scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without the port driver, which would otherwise be counted into every arc.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SerDes inputs, launched by the SerDes and timed from the lane clock pin
set serdes [get_ports {serdes_data[*] serdes_phase[*]}]
set_input_delay -clock lane_clk -max 4.8 $serdes
set_input_delay -clock lane_clk -min 1.0 $serdes

# North edge, with 70% of the core period outside the partition
set outside [at_mean_arrival core_clk]
set outside_delay [expr {0.7 * 7.272}]

set register_bus [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $outside_delay $register_bus
set_input_delay {*}$outside -min 0.0 $register_bus
set register_reply [get_ports {reg_rvalid reg_rdata[*]}]
set_output_delay {*}$outside -max $outside_delay $register_reply
set_output_delay {*}$outside -min 0.0 $register_reply

set deskew_in [get_ports {dsk_bonded dsk_advance}]
set_input_delay {*}$outside -max $outside_delay $deskew_in
set_input_delay {*}$outside -min 0.0 $deskew_in
set deskew_out [get_ports {dsk_spare dsk_stopped dsk_framed dsk_pos[*] dsk_word[*] dsk_word_valid}]
set_output_delay {*}$outside -max $outside_delay $deskew_out
set_output_delay {*}$outside -min 0.0 $deskew_out

set results [get_ports {res_valid res_band[*] res_pp[*] res_ms[*] tie_valid tie_sample[*]}]
set_output_delay {*}$outside -max $outside_delay $results
set_output_delay {*}$outside -min 0.0 $results

set mapper_in [get_ports {map_credit map_fp}]
set_input_delay {*}$outside -max $outside_delay $mapper_in
set_input_delay {*}$outside -min 0.0 $mapper_in
set mapper_out [get_ports {map_cn[*] map_valid}]
set_output_delay {*}$outside -max $outside_delay $mapper_out
set_output_delay {*}$outside -min 0.0 $mapper_out

# Scan chains 0 and 1 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -max $outside_delay $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -max $outside_delay $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# Scan chain 2 on the lane clock
set lane_outside [at_mean_arrival lane_clk]
set lane_outside_delay [expr {0.7 * 11.95}]
set_input_delay {*}$lane_outside -max $lane_outside_delay [get_ports {scan_in[2]}]
set_input_delay {*}$lane_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$lane_outside -max $lane_outside_delay [get_ports {scan_out[2]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[2]}]

# Resets and crossings
source constraints/jte_lane_crossings.sdc
