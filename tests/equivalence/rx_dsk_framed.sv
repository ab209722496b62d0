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

    // Note a core edge that finds core_rst_n already low
    // An edge that meets the falling reset still loads the last clear_framed into the copy
    // without reset, so only the next edge is sure to load the reset descrambler's 0.
    reg core_reset_edge = 1'b0;

    always @($global_clock) begin
        if (in_core_rst_n) begin
            core_reset_edge <= 1'b0;
        end else if (in_core_clk && !$past(in_core_clk) && !$past(in_core_rst_n)) begin
            core_reset_edge <= 1'b1;
        end
    end

    // Tie the edge note to the release count
    always @* begin
        if (core_rst_n_edges == 2'd2) begin
            assert (core_reset_edge);
        end
    end

    // compared below: dsk_framed
    always @* begin
        if (in_core_rst_n) begin
            assert (gold_dsk_framed == gate_dsk_framed);
        end else if (core_reset_edge) begin
            assert (gate_dsk_framed == 1'b0);
        end
    end

    // The receive registers read dsk_framed only through logic that core_rst_n holds in reset.
    // compared below: u_regs.framed
    // compared below: u_regs.read_value
    always @* begin
        if (in_core_rst_n) begin
            assert (gold_u_regs_framed == gate_u_regs_framed);
            assert (gold_u_regs_read_value == gate_u_regs_read_value);
        end
    end
