# Lane partition, resets and crossings

# Raw resets
# Each reset port is asynchronous to both clocks. It reaches only its reset synchronizer, or every
# register when test_mode bypasses the synchronizers, so its delay is bounded and its hold cut.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Gray buses, lane to core
# Each bus moves by one step per lane cycle, so a bound on its delay replaces the timing of the
# crossing, and hold is cut.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.wptr_gray*}] -to [get_cells {u_rx.u_sync_wptr.stage1*}]
set_false_path -hold -from [get_cells {u_rx.wptr_gray*}] -to [get_cells {u_rx.u_sync_wptr.stage1*}]
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.words_gray*}] -to [get_cells {u_rx.u_sync_words.stage1*}]
set_false_path -hold -from [get_cells {u_rx.words_gray*}] -to [get_cells {u_rx.u_sync_words.stage1*}]
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.phase_gray*}] -to [get_cells {u_rx.u_sync_phase.stage1*}]
set_false_path -hold -from [get_cells {u_rx.phase_gray*}] -to [get_cells {u_rx.u_sync_phase.stage1*}]

# Gray read pointer, core to lane
# The pointer moves by one step per read, so its delay is bounded and hold is cut.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.rptr_gray*}] -to [get_cells {u_rx.u_sync_rptr.stage1*}]
set_false_path -hold -from [get_cells {u_rx.rptr_gray*}] -to [get_cells {u_rx.u_sync_rptr.stage1*}]

# Overflow toggle, lane to core
# A toggle changes at most once per dropped word and is synchronized, so its delay is bounded and hold is cut.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.overflow_toggle}] -to [get_cells {u_rx.u_sync_overflow.stage1*}]
set_false_path -hold -from [get_cells {u_rx.overflow_toggle}] -to [get_cells {u_rx.u_sync_overflow.stage1*}]

# Resets between the sides
# The lane side's synchronized reset is synchronized again on core_clk, and clears that
# synchronizer at once only while the core reset is low. The core side's restart flag and
# lane-up flag clear the lane side's reset synchronizers asynchronously. Their delay is bounded
# and hold is cut. lane_up itself clears the read side at a core edge and keeps its recovery and
# removal checks.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.restarting}] -to [get_cells {u_rx.u_reset_from_core.stage*}]
set_false_path -hold -from [get_cells {u_rx.restarting}] -to [get_cells {u_rx.u_reset_from_core.stage*}]
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_rx.lane_up_stage2}] -to [get_cells {u_rx.u_reset_to_lane.stage*}]
set_false_path -hold -from [get_cells {u_rx.lane_up_stage2}] -to [get_cells {u_rx.u_reset_to_lane.stage*}]
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_lane_reset.stage2}] -to [get_cells {u_rx.lane_up_stage*}]
set_false_path -hold -from [get_cells {u_lane_reset.stage2}] -to [get_cells {u_rx.lane_up_stage*}]
