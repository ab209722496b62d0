// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

    `include "chains.svh"

    localparam real HALF_PERIOD = 20.0;

    logic test_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(HALF_PERIOD) test_clk = ~test_clk;

    // Device in shift mode, every clock port on the test clock
`ifdef SCAN_TOP
    jte_top dut (
        .core_clk       (test_clk),
        .core_rst_n     (1'b1),
        .lane_clk0      (test_clk),
        .lane_rst_n0    (1'b1),
        .lane_clk1      (test_clk),
        .lane_rst_n1    (1'b1),
        .lane_clk2      (test_clk),
        .lane_rst_n2    (1'b1),
        .lane_clk3      (test_clk),
        .lane_rst_n3    (1'b1),
        .serdes0_data   (32'd0),
        .serdes0_phase  (7'd0),
        .serdes1_data   (32'd0),
        .serdes1_phase  (7'd0),
        .serdes2_data   (32'd0),
        .serdes2_phase  (7'd0),
        .serdes3_data   (32'd0),
        .serdes3_phase  (7'd0),
        .map0_cn        (),
        .map0_valid     (),
        .map0_ready     (1'b0),
        .map0_fp        (1'b0),
        .map1_cn        (),
        .map1_valid     (),
        .map1_ready     (1'b0),
        .map1_fp        (1'b0),
        .map2_cn        (),
        .map2_valid     (),
        .map2_ready     (1'b0),
        .map2_fp        (1'b0),
        .map3_cn        (),
        .map3_valid     (),
        .map3_ready     (1'b0),
        .map3_fp        (1'b0),
        .ring_clk       (test_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (16'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    jte_lane dut (
        .lane_clk       (test_clk),
        .lane_rst_n     (1'b1),
        .serdes_data    (32'd0),
        .serdes_phase   (7'd0),
        .core_clk       (test_clk),
        .core_rst_n     (1'b1),
        .reg_valid      (1'b0),
        .reg_write      (1'b0),
        .reg_addr       (10'd0),
        .reg_wdata      (32'd0),
        .reg_rvalid     (),
        .reg_rdata      (),
        .dsk_bonded     (1'b0),
        .dsk_advance    (1'b0),
        .dsk_spare      (),
        .dsk_stopped    (),
        .dsk_framed     (),
        .dsk_pos        (),
        .dsk_word       (),
        .dsk_word_valid (),
        .res_valid      (),
        .res_band       (),
        .res_pp         (),
        .res_ms         (),
        .tie_valid      (),
        .tie_sample     (),
        .map_cn         (),
        .map_valid      (),
        .map_credit     (1'b0),
        .map_fp         (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    localparam int SHIFTS = LONGEST + 64;

    int                failures = 0;
    int                first_one [CHAINS];
    int                mismatches [CHAINS];
    int                unknown [CHAINS];
    logic [CHAINS-1:0] pattern [SHIFTS];
    logic [31:0]       lfsr = 32'h1;

    initial begin
        for (int i = 0; i < CHAINS; i++) begin
            first_one[i] = -1;
            mismatches[i] = 0;
            unknown[i] = 0;
        end

        // Flush every chain with zeros
        $display("scan: %0d chains, longest %0d flops, flushing", CHAINS, LONGEST);
        repeat (LONGEST + 8) begin
            @(negedge test_clk);
            scan_in = '0;
        end

        // Shift a pattern that starts with a one, then random bits
        $display("scan: shifting a pattern of %0d bits", SHIFTS);
        @(negedge test_clk);
        for (int cycle = 0; cycle < SHIFTS; cycle++) begin
            for (int i = 0; i < CHAINS; i++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[cycle][i] = (cycle == 0) ? 1'b1 : lfsr[0];
                scan_in[i] = pattern[cycle][i];
            end
            @(posedge test_clk);
            @(negedge test_clk);
            #1;

            // A bit shifted in before edge c leaves the chain after edge c + length - 1
            for (int i = 0; i < CHAINS; i++) begin
                logic expected;
                expected = (cycle >= chain_length(i) - 1) ? pattern[cycle - chain_length(i) + 1][i] : 1'b0;
                if ($isunknown(scan_out[i])) begin
                    unknown[i]++;
                end else if (scan_out[i] !== expected) begin
                    mismatches[i]++;
                end
                if (scan_out[i] === 1'b1 && first_one[i] < 0) begin
                    first_one[i] = cycle + 1;
                end
            end
            if (cycle % 500 == 0) begin
                $display("scan: shift %0d of %0d", cycle, SHIFTS);
            end
        end

        // Report each chain
        for (int i = 0; i < CHAINS; i++) begin
            string verdict;
            verdict = "ok";
            if (first_one[i] != chain_length(i) || mismatches[i] != 0 || unknown[i] != 0) begin
                verdict = "FAIL";
                failures++;
            end
            $display("chain %2d: length %5d, pattern out after %5d shifts, %0d wrong bits, %0d unknown  %s",
                     i, chain_length(i), first_one[i], mismatches[i], unknown[i], verdict);
        end
        if (failures != 0) begin
            $display("FAIL scan: %0d chains", failures);
            $fatal(1);
        end
        $display("ok   scan: every chain shifts its pattern in exactly its length");
        $finish;
    end

endmodule
