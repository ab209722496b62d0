// Probes inside the RTL

longint read_reset_falls = 0;
longint capture_cycles = 0;

// Check that a lane reset clears the read side only at a rising core_clk edge
// A flop-driven reset falls in the time step of its edge, after core_rise_time has taken that
// edge, so only a reset that bypasses the core clock gives a different time.
task automatic read_reset_fell(int lane);
    if (core_rst_n === 1'b1 && $realtime > 0.0) begin
        read_reset_falls++;
        read_reset_on_core_edge: assert ($realtime == core_rise_time)
        else fail($sformatf("lane %0d read-side reset fell at %0t, %.3f ns after the last rising core_clk edge, with core_rst_n high",
                            lane, $time, $realtime - core_rise_time));
    end
endtask

always @(negedge dut.u_lane0.u_rx.read_rst_n) read_reset_fell(0);
always @(negedge dut.u_lane1.u_rx.read_rst_n) read_reset_fell(1);
always @(negedge dut.u_lane2.u_rx.read_rst_n) read_reset_fell(2);
always @(negedge dut.u_lane3.u_rx.read_rst_n) read_reset_fell(3);

// Check the capture status in every core cycle
// Capture is stopped only while both buffers are full, and the buffer being filled is full only
// then, so CAPTURE_STATUS never shows a stop or a full fill buffer during a change of buffer.
always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
        capture_cycles++;
        capture_status_rule: assert (dut.capture_stopped == &dut.capture_full
                                     && (!dut.capture_full[dut.capture_fill_buffer] || &dut.capture_full))
        else fail($sformatf("capture at %0t: full %b, filling buffer %0d, stopped %b", $time, dut.capture_full,
                            dut.capture_fill_buffer, dut.capture_stopped));
    end
end

// Print what the probes saw
task automatic report_probes();
    $display("%0d read-side reset falls with core_rst_n high checked against the core_clk edge", read_reset_falls);
    $display("%0d core cycles checked against the capture status rule", capture_cycles);
endtask
