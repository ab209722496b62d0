    // Assume functional mode
    always @* begin
        assume (in_test_mode == 1'b0);
        assume (in_scan_en == 1'b0);
    end

    // Assume core_rst_n is released by its synchronizer, two core_clk edges after it falls
    reg [1:0] core_rst_n_edges = 2'd0;

    always @($global_clock) begin
        if (in_core_rst_n) begin
            core_rst_n_edges <= 2'd0;
        end else if (in_core_clk && !$past(in_core_clk) && core_rst_n_edges != 2'd2) begin
            core_rst_n_edges <= core_rst_n_edges + 2'd1;
        end
    end

    always @($global_clock) begin
        if (in_core_rst_n && !$past(in_core_rst_n)) begin
            assume (core_rst_n_edges == 2'd2);
            assume (!(in_core_clk && !$past(in_core_clk)));
        end
    end

    // Assume lane_rst_n is released by its synchronizer, two lane_clk edges after it falls
    reg [1:0] lane_rst_n_edges = 2'd0;

    always @($global_clock) begin
        if (in_lane_rst_n) begin
            lane_rst_n_edges <= 2'd0;
        end else if (in_lane_clk && !$past(in_lane_clk) && lane_rst_n_edges != 2'd2) begin
            lane_rst_n_edges <= lane_rst_n_edges + 2'd1;
        end
    end

    always @($global_clock) begin
        if (in_lane_rst_n && !$past(in_lane_rst_n)) begin
            assume (lane_rst_n_edges == 2'd2);
            assume (!(in_lane_clk && !$past(in_lane_clk)));
        end
    end

    // The pointer of the copy without reset keeps its value until the first core edge of a
    // restart, and the lane side is held in reset for the whole restart.
    // compared below: rptr_gray
    // compared below: u_sync_rptr.d
    always @* begin
        if (!gold_restarting) begin
            assert (gold_rptr_gray == gate_rptr_gray);
            assert (gold_u_sync_rptr_d == gate_u_sync_rptr_d);
        end
    end
