# Top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks, at the fastest recovered rate
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 11.95 [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 0.36 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# Ring clock
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
if {[info exists ::free_test_controls]} {
    # The flow leaves scan_en and test_mode free so that shift paths get hold repair. It times them
    # and the raw resets from the clocks they reach, so that no endpoint is left unconstrained, with
    # the delay bounded like a crossing and hold cut.
    set controls [get_ports {scan_en test_mode core_rst_n ring_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
    set_input_delay 0.0 -clock core_clk $controls
    set_input_delay 0.0 -clock ring_clk -add_delay $controls
    set_max_delay 6.0 -ignore_clock_latency -from $controls
    set_false_path -hold -from $controls
} else {
    # Functional mode holds scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {map*_cn[*] map*_valid ring_out_data[*] ring_out_valid}]
set_load 0.010 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SerDes inputs, launched by the SerDes and timed from each lane clock pin
foreach lane {0 1 2 3} {
    set serdes [get_ports "serdes${lane}_data[*] serdes${lane}_phase[*]"]
    set_input_delay -clock lane_clk$lane -max 4.8 $serdes
    set_input_delay -clock lane_clk$lane -min 1.0 $serdes
}

# Mapper, on the north edge
set outside [at_mean_arrival core_clk]
set mapper_in [get_ports {map*_ready map*_fp}]
set_input_delay {*}$outside -max 3.3 $mapper_in
set_input_delay {*}$outside -min 0.0 $mapper_in
set mapper_out [get_ports {map*_cn[*] map*_valid}]
set_output_delay {*}$outside -max 3.3 $mapper_out
set_output_delay {*}$outside -min 0.0 $mapper_out

# Register ring, on the west edge
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 11.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 11.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# Scan chains, half the period outside
# Each lane has two core chains and one lane chain, and the top two core chains and one ring chain.
set core_scan_delay [expr {0.5 * 7.272}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7]
                             scan_in[9] scan_in[10] scan_in[12] scan_in[13]}]
set_input_delay {*}$outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7]
                              scan_out[9] scan_out[10] scan_out[12] scan_out[13]}]
set_output_delay {*}$outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

set lane_scan_delay [expr {0.5 * 11.95}]
foreach lane {0 1 2 3} {
    set bit [expr {3 * $lane + 2}]
    set lane_outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$lane_outside -max $lane_scan_delay [get_ports "scan_in[$bit]"]
    set_input_delay {*}$lane_outside -min 0.0 [get_ports "scan_in[$bit]"]
    set_output_delay {*}$lane_outside -max $lane_scan_delay [get_ports "scan_out[$bit]"]
    set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out[$bit]"]
}

set ring_scan_delay [expr {0.5 * 20.0}]
set_input_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_in[14]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_out[14]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[14]}]

# Resets and crossings
source constraints/jte_top_crossings.sdc
