# Top level, resets and crossings

# Raw resets
# Each reset port is asynchronous. It reaches only its reset synchronizers and the lanes' reset
# pins, or every register when test_mode bypasses the synchronizers, so its delay is bounded and
# its hold cut.
set resets [get_ports {core_rst_n ring_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Ring request, ring to core
# The request flag is synchronized, and the address and data stay unchanged from before the flag
# rises until the acknowledge returns, so their delay is bounded and hold is cut.
set ring_request [get_cells {request request_address[*] request_write request_data[*] request_dropped[*]}]
set core_capture [get_cells {u_bus.u_sync_request.stage1 u_bus.take_address[*] capture_address[*]
                             capture_buffer mask_write mask_sram_wdata[*] regs_dropped[*]}]
set_max_delay 6.0 -ignore_clock_latency -from $ring_request -to $core_capture
set_false_path -hold -from $ring_request -to $core_capture

# Core reply, core to ring
# The acknowledge and core-ready flags are synchronized, and the reply stays unchanged while the
# acknowledge is high, so their delay is bounded and hold is cut.
set core_reply [get_cells {acknowledge core_ready reply_data[*] reply_status[*] reply_clear_dropped}]
set ring_capture [get_cells {u_ring.*}]
set_max_delay 6.0 -ignore_clock_latency -from $core_reply -to $ring_capture
set_false_path -hold -from $core_reply -to $ring_capture
