// Probes inside the RTL

longint read_reset_falls = 0;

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

// Print what the probes saw
task automatic report_probes();
    $display("%0d read-side reset falls with core_rst_n high checked against the core_clk edge", read_reset_falls);
endtask
