// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

    localparam int RESET_CYCLES = 24;
    localparam int RUN_CYCLES = 1500;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [3:0] lane_clk = '0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [3:0] lane_rst_n = '0;
    logic [31:0] serdes_data [4];
    logic [6:0] serdes_phase [4];
    logic [3:0] map_ready = '1;
    logic [3:0] map_fp = '0;
    logic [15:0] ring_in_data = '0;
    logic ring_in_valid = 1'b0;
    logic [14:0] scan_in = '0;
    wire [15:0] map_cn [4];
    wire [3:0] map_valid;
    wire [15:0] ring_out_data;
    wire ring_out_valid;
    wire [14:0] scan_out;

    // Clocks, all asynchronous
    always #3.636 core_clk = ~core_clk;
    always #10.0 ring_clk = ~ring_clk;
    always #5.975 lane_clk[0] = ~lane_clk[0];
    always #6.1 lane_clk[1] = ~lane_clk[1];
    always #6.2 lane_clk[2] = ~lane_clk[2];
    always #6.3 lane_clk[3] = ~lane_clk[3];

    jte_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .lane_clk0      (lane_clk[0]),
        .lane_rst_n0    (lane_rst_n[0]),
        .lane_clk1      (lane_clk[1]),
        .lane_rst_n1    (lane_rst_n[1]),
        .lane_clk2      (lane_clk[2]),
        .lane_rst_n2    (lane_rst_n[2]),
        .lane_clk3      (lane_clk[3]),
        .lane_rst_n3    (lane_rst_n[3]),
        .serdes0_data   (serdes_data[0]),
        .serdes0_phase  (serdes_phase[0]),
        .serdes1_data   (serdes_data[1]),
        .serdes1_phase  (serdes_phase[1]),
        .serdes2_data   (serdes_data[2]),
        .serdes2_phase  (serdes_phase[2]),
        .serdes3_data   (serdes_data[3]),
        .serdes3_phase  (serdes_phase[3]),
        .map0_cn        (map_cn[0]),
        .map0_valid     (map_valid[0]),
        .map0_ready     (map_ready[0]),
        .map0_fp        (map_fp[0]),
        .map1_cn        (map_cn[1]),
        .map1_valid     (map_valid[1]),
        .map1_ready     (map_ready[1]),
        .map1_fp        (map_fp[1]),
        .map2_cn        (map_cn[2]),
        .map2_valid     (map_valid[2]),
        .map2_ready     (map_ready[2]),
        .map2_fp        (map_fp[2]),
        .map3_cn        (map_cn[3]),
        .map3_valid     (map_valid[3]),
        .map3_ready     (map_ready[3]),
        .map3_fp        (map_fp[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // SerDes words and a phase that walks in Gray code
    for (genvar lane = 0; lane < 4; lane++) begin : g_source
        logic [6:0] phase_count = '0;
        initial begin
            serdes_data[lane] = 32'hf6f6_f628 ^ (lane * 32'h0101_0101);
            serdes_phase[lane] = '0;
        end
        always @(posedge lane_clk[lane]) begin
            serdes_data[lane] <= {serdes_data[lane][30:0], serdes_data[lane][31] ^ serdes_data[lane][28]};
            phase_count <= phase_count + 7'd1;
            serdes_phase[lane] <= phase_count ^ (phase_count >> 1);
        end
    end

    // Mapper frame pulses, one every 64 core cycles
    int core_cycles = 0;
    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
        map_fp <= {4{core_cycles % 64 == 63}};
    end

    // Control outputs, the top's and each lane's
    localparam int CONTROLS = 51;

    function automatic logic [CONTROLS-1:0] controls();
        return {
            map_valid, scan_out,
            dut.u_lane0.map_valid, dut.u_lane0.res_valid, dut.u_lane0.tie_valid, dut.u_lane0.reg_rvalid,
            dut.u_lane0.dsk_word_valid, dut.u_lane0.dsk_spare, dut.u_lane0.dsk_stopped, dut.u_lane0.dsk_framed,
            dut.u_lane1.map_valid, dut.u_lane1.res_valid, dut.u_lane1.tie_valid, dut.u_lane1.reg_rvalid,
            dut.u_lane1.dsk_word_valid, dut.u_lane1.dsk_spare, dut.u_lane1.dsk_stopped, dut.u_lane1.dsk_framed,
            dut.u_lane2.map_valid, dut.u_lane2.res_valid, dut.u_lane2.tie_valid, dut.u_lane2.reg_rvalid,
            dut.u_lane2.dsk_word_valid, dut.u_lane2.dsk_spare, dut.u_lane2.dsk_stopped, dut.u_lane2.dsk_framed,
            dut.u_lane3.map_valid, dut.u_lane3.res_valid, dut.u_lane3.tie_valid, dut.u_lane3.reg_rvalid,
            dut.u_lane3.dsk_word_valid, dut.u_lane3.dsk_spare, dut.u_lane3.dsk_stopped, dut.u_lane3.dsk_framed
        };
    endfunction

    function automatic string control_name(int index);
        string name;
        if (index >= 47) begin
            return $sformatf("map%0d_valid", index - 47);
        end
        if (index >= 32) begin
            return $sformatf("scan_out[%0d]", index - 32);
        end
        case (index % 8)
            0: name = "dsk_framed";
            1: name = "dsk_stopped";
            2: name = "dsk_spare";
            3: name = "dsk_word_valid";
            4: name = "reg_rvalid";
            5: name = "tie_valid";
            6: name = "res_valid";
            default: name = "map_valid";
        endcase
        return $sformatf("u_lane%0d.%s", 3 - index / 8, name);
    endfunction

    logic checking = 1'b0;
    logic [CONTROLS-1:0] unknown_seen = '0;
    int unknown_count = 0;
    int ring_unknown = 0;

    // Sample between edges
    always @(negedge core_clk) begin
        if (checking) begin
            logic [CONTROLS-1:0] sample;
            sample = controls();
            for (int i = 0; i < CONTROLS; i++) begin
                if (sample[i] !== 1'b0 && sample[i] !== 1'b1) begin
                    if (!unknown_seen[i]) begin
                        $display("xcheck: %s unknown at %0d ns", control_name(i), $time);
                    end
                    unknown_seen[i] = 1'b1;
                    unknown_count++;
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (checking && $isunknown(ring_out_valid)) begin
            if (ring_unknown == 0) begin
                $display("xcheck: ring_out_valid unknown at %0d ns", $time);
            end
            ring_unknown++;
        end
    end

    initial begin
        // Hold every reset, then check from the middle of the reset
        $display("xcheck: resets asserted");
        repeat (RESET_CYCLES / 2) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES / 2) @(posedge core_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        lane_rst_n = '1;
        $display("xcheck: resets released, running %0d core cycles", RUN_CYCLES);

        // Force an unknown on one lane valid when asked
        if ($test$plusargs("damage")) begin
            repeat (100) @(posedge core_clk);
            $display("xcheck: damage, forcing u_lane2.map_valid unknown");
            force dut.u_lane2.map_valid = 1'bx;
        end

        for (int cycle = 0; cycle < RUN_CYCLES; cycle += 250) begin
            repeat (250) @(posedge core_clk);
            $display("xcheck: %0d core cycles after reset, %0d unknown samples", cycle + 250, unknown_count + ring_unknown);
        end

        if (unknown_count != 0 || ring_unknown != 0) begin
            $display("FAIL xcheck: %0d unknown samples of control outputs", unknown_count + ring_unknown);
            $fatal(1);
        end
        $display("ok   xcheck: %0d control outputs and ring_out_valid known from the middle of reset on", CONTROLS);
        $finish;
    end

endmodule
