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

    // The first stage of the copy without reset follows the pointer while the write side is in
    // reset, and the pointer is zero by the time the reset synchronizer lets the write side go.
    // compared below: u_sync_rptr.stage1
    always @* begin
        if (gold_u_reset_to_lane_stage2 && gold_u_reset_from_core_stage2) begin
            assert (gold_u_sync_rptr_stage1 == gate_u_sync_rptr_stage1);
        end
    end

    // Helper invariants on the real copy
    // These are asserted and proved with the rest. Without them induction starts from states in
    // which the write side is released with a read pointer that no restart could have left.
    always @* begin
        assert (gold_rptr_gray == (gold_rptr ^ (gold_rptr >> 1)));
        assert (gold_u_reset_from_core_stage1 || !gold_u_reset_from_core_stage2);
        assert (gold_u_reset_to_lane_stage1 || !gold_u_reset_to_lane_stage2);
        if (!gold_lane_up_stage2) begin
            assert (gold_restarting && !gold_u_reset_to_lane_stage1 && !gold_u_reset_to_lane_stage2);
            assert (!gold_u_reset_from_core_stage1 && !gold_u_reset_from_core_stage2);
        end
        if (!gold_u_reset_to_lane_stage2) begin
            assert (gold_restarting && !gold_u_reset_from_core_stage2);
            assert (gold_words_gray == 16'd0 && gold_u_sync_words_stage1 == 16'd0);
            assert (gold_u_sync_words_stage2 == 16'd0 && gold_words_previous == 16'd0);
        end
    end

    // Clear the write pointer crossing during a restart
    always @* begin
        if (gold_restarting && gold_restart_timer >= 3'd1) begin
            assert (gold_u_sync_wptr_stage1 == 9'd0);
        end
        if (gold_restarting && gold_restart_timer >= 3'd2) begin
            assert (gold_u_sync_wptr_stage2 == 9'd0);
        end
    end

    // Keep the read side empty until the write side leaves reset
    always @* begin
        if (!gold_restarting && !gold_u_reset_from_core_stage2) begin
            assert (gold_rptr == 9'd0);
            assert (gold_u_sync_wptr_stage1 == 9'd0);
            assert (gold_u_sync_wptr_stage2 == 9'd0);
            assert (gold_write_pointer == 9'd0);
        end
    end
