// Lane receive path

module jte_lane_rx (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [31:0] serdes_data,
    input  logic [6:0]  serdes_phase,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        dsk_bonded,
    input  logic        dsk_advance,
    output logic        dsk_spare,
    output logic        dsk_stopped,
    output logic        dsk_framed,
    output logic [11:0] dsk_pos,
    output logic [31:0] dsk_word,
    output logic        dsk_word_valid,
    output logic [6:0]  meas_phase,
    output logic [15:0] meas_words,
    output logic        meas_run,
    output logic        meas_restart,
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [7:0]  rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata
);

    logic        restarting;
    logic        core_hold_n;
    logic        write_release_n;
    logic        write_rst_n;
    logic        lane_up_clear_n;
    logic        lane_up_stage1;
    logic        lane_up_stage2;
    logic        lane_up;
    logic        lane_side_rst_n;
    logic        read_rst_n;

    logic [31:0] serdes_word;
    logic [6:0]  phase_port;
    logic [15:0] words;
    logic [15:0] words_next;
    logic [15:0] words_gray;
    logic [6:0]  phase_gray;

    logic [8:0]  wptr;
    logic [8:0]  wptr_next;
    logic [8:0]  wptr_gray;
    logic [8:0]  rptr_lane_gray;
    logic [8:0]  rptr_lane_binary;
    logic [8:0]  read_pointer_lane;
    logic        write_enabled;
    logic        buffer_full;
    logic        write_word;
    logic        overflow_toggle;

    logic [8:0]  wptr_sync;
    logic [15:0] words_sync;
    logic [6:0]  phase_sync;
    logic        overflow_sync;
    logic        overflow_seen;
    logic        overflow_event;
    logic [8:0]  wptr_binary;
    logic [15:0] words_binary;
    logic [6:0]  phase_binary;
    logic [8:0]  write_pointer;

    logic [8:0]  rptr;
    logic [8:0]  rptr_next;
    logic [8:0]  rptr_gray;
    logic [8:0]  fill;
    logic        buffer_empty;
    logic        read_word;
    logic        bonded;
    logic        advance;
    logic        empty_advance;
    logic [31:0] elastic_data;
    logic        read_pending;
    logic [31:0] elastic_word;
    logic        elastic_valid;

    logic [15:0] words_previous;
    logic        words_moved;
    logic [3:0]  still_count;
    logic [3:0]  still_next;
    logic        stopped;
    logic        stop_event;
    logic [2:0]  restart_timer;
    logic        restart_request;
    logic        restart_done;
    logic        software_restart;

    logic        descramble_enable;
    logic        prbs_enable;

    logic        aligned_valid;
    logic [31:0] aligned_word;
    logic [11:0] aligned_pos;
    logic        aligned_payload;
    logic        aligned_framed;
    logic [4:0]  frame_offset;
    logic        frame_lost;
    logic        frame_matched;

    logic        clear_valid;
    logic [31:0] clear_word;
    logic [11:0] clear_pos;
    logic        clear_payload;
    logic        clear_framed;

    logic        prbs_locked;
    logic        prbs_error_valid;
    logic [5:0]  prbs_error_bits;

    // Bring the lane reset to the core clock
    // A lane reset clears the read side at a core edge, so that no register on the core reset
    // alone samples a half-cleared value, and the lane side only after that, so that the read
    // side never samples a cleared lane register. With the core reset also low, the core side
    // is cleared as a whole, and lane_up clears at once.
    assign lane_up_clear_n = core_rst_n | lane_rst_n;

    always_ff @(posedge core_clk or negedge lane_up_clear_n) begin
        if (!lane_up_clear_n) begin
            lane_up_stage1 <= 1'b0;
            lane_up_stage2 <= 1'b0;
        end else begin
            lane_up_stage1 <= lane_rst_n;
            lane_up_stage2 <= lane_up_stage1;
        end
    end

    assign lane_up = test_mode ? lane_rst_n : lane_up_stage2;
    assign read_rst_n = core_rst_n & lane_up;

    jte_reset_sync u_reset_to_lane (
        .clk       (lane_clk),
        .rst_n_in  (lane_up),
        .test_mode (test_mode),
        .rst_n_out (lane_side_rst_n)
    );

    // Cross restart resets to the lane side
    // The reset asserts without a lane clock, so a stopped lane clock still empties the buffer.
    // test_mode masks restarting so that scan shift never resets the write side.
    assign core_hold_n = test_mode | ~restarting;

    jte_reset_sync u_reset_from_core (
        .clk       (lane_clk),
        .rst_n_in  (core_hold_n),
        .test_mode (test_mode),
        .rst_n_out (write_release_n)
    );

    assign write_rst_n = lane_side_rst_n & write_release_n;

    // Register SerDes ports
    always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            serdes_word <= '0;
            phase_port <= '0;
        end else begin
            serdes_word <= serdes_data;
            phase_port <= serdes_phase;
        end
    end

    // Count words and launch phase
    assign words_next = words + 16'd1;

    always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            words <= '0;
            words_gray <= '0;
            phase_gray <= '0;
        end else begin
            words <= words_next;
            words_gray <= words_next ^ (words_next >> 1);
            phase_gray <= phase_port;
        end
    end

    // Bring read pointer to lane side
    jte_sync #(
        .WIDTH (9)
    ) u_sync_rptr (
        .clk   (lane_clk),
        .rst_n (write_rst_n),
        .d     (rptr_gray),
        .q     (rptr_lane_gray)
    );

    jte_rx_gray_binary #(
        .WIDTH (9)
    ) u_rptr_binary (
        .gray   (rptr_lane_gray),
        .binary (rptr_lane_binary)
    );

    always_ff @(posedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_pointer_lane <= '0;
            write_enabled <= 1'b0;
        end else begin
            read_pointer_lane <= rptr_lane_binary;
            write_enabled <= 1'b1;
        end
    end

    // Write one word per lane cycle
    assign buffer_full = (wptr[8] != read_pointer_lane[8]) && (wptr[7:0] == read_pointer_lane[7:0]);
    assign write_word = write_enabled & ~buffer_full;
    assign wptr_next = wptr + 9'd1;

    always_ff @(posedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            wptr <= '0;
            wptr_gray <= '0;
        end else if (write_word) begin
            wptr <= wptr_next;
            wptr_gray <= wptr_next ^ (wptr_next >> 1);
        end
    end

    // Flag dropped words
    always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            overflow_toggle <= 1'b0;
        end else if (write_enabled && buffer_full) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    jte_sram_2p_256x32 u_elastic (
        .write_clk  (lane_clk),
        .write      (write_word),
        .write_addr (wptr[7:0]),
        .write_data (serdes_word),
        .read_clk   (core_clk),
        .read       (read_word),
        .read_addr  (rptr[7:0]),
        .read_data  (elastic_data)
    );

    // Bring lane buses to core side
    jte_sync #(
        .WIDTH (9)
    ) u_sync_wptr (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (wptr_gray),
        .q     (wptr_sync)
    );

    jte_sync #(
        .WIDTH (16)
    ) u_sync_words (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (words_gray),
        .q     (words_sync)
    );

    jte_sync #(
        .WIDTH (7)
    ) u_sync_phase (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (phase_gray),
        .q     (phase_sync)
    );

    // Keep the toggle's copy through a core reset
    // The toggle clears only with the lane side, so its synchronizer and the last value seen clear
    // on the lane reset alone, and a core reset leaves no difference to count.
    jte_sync #(
        .WIDTH (1)
    ) u_sync_overflow (
        .clk   (core_clk),
        .rst_n (lane_up),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    // Convert synchronized Gray values
    jte_rx_gray_binary #(
        .WIDTH (9)
    ) u_wptr_binary (
        .gray   (wptr_sync),
        .binary (wptr_binary)
    );

    jte_rx_gray_binary #(
        .WIDTH (16)
    ) u_words_binary (
        .gray   (words_sync),
        .binary (words_binary)
    );

    jte_rx_gray_binary #(
        .WIDTH (7)
    ) u_phase_binary (
        .gray   (phase_sync),
        .binary (phase_binary)
    );

    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_pointer <= '0;
            meas_words <= '0;
            meas_phase <= '0;
        end else begin
            write_pointer <= wptr_binary;
            meas_words <= words_binary;
            meas_phase <= phase_binary;
        end
    end

    always_ff @(posedge core_clk or negedge lane_up) begin
        if (!lane_up) begin
            overflow_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
        end
    end

    assign overflow_event = overflow_sync ^ overflow_seen;

    // Detect a stopped lane clock
    assign words_moved = words_sync != words_previous;
    assign still_next = words_moved ? 4'd0 : (still_count == 4'd8) ? still_count : still_count + 4'd1;

    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            words_previous <= '0;
            still_count <= '0;
            stopped <= 1'b0;
        end else begin
            words_previous <= words_sync;
            still_count <= still_next;
            stopped <= still_next == 4'd8;
        end
    end

    assign dsk_stopped = stopped;
    assign stop_event = (still_next == 4'd8) & ~stopped;

    // Run the restart state
    // A restart ends only in a cycle in which the word counter moves, so a dead lane clock can
    // never complete one. The eight-cycle minimum covers the jump of wptr_gray to zero.
    assign restart_request = software_restart | (stopped & ~restarting);
    assign restart_done = restarting & (restart_timer == 3'd7) & words_moved & ~software_restart;

    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            restarting <= 1'b1;
            restart_timer <= '0;
            meas_run <= 1'b0;
            meas_restart <= 1'b0;
        end else begin
            meas_restart <= restart_done;
            if (restart_request) begin
                restarting <= 1'b1;
                restart_timer <= '0;
                meas_run <= 1'b0;
            end else if (restart_done) begin
                restarting <= 1'b0;
                meas_run <= 1'b1;
            end else if (restarting && restart_timer != 3'd7) begin
                restart_timer <= restart_timer + 3'd1;
            end
        end
    end

    // Register deskew inputs
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bonded <= 1'b0;
            advance <= 1'b0;
        end else begin
            bonded <= dsk_bonded;
            advance <= dsk_advance;
        end
    end

    // Decide the read
    assign fill = write_pointer - rptr;
    assign buffer_empty = fill == 9'd0;
    assign read_word = ~restarting & ~buffer_empty & (~bonded | advance);
    assign empty_advance = bonded & advance & (restarting | buffer_empty);
    assign rptr_next = rptr + {8'd0, read_word};

    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            rptr <= '0;
            rptr_gray <= '0;
            dsk_spare <= 1'b0;
        end else if (restarting) begin
            rptr <= '0;
            rptr_gray <= '0;
            dsk_spare <= 1'b0;
        end else begin
            rptr <= rptr_next;
            rptr_gray <= rptr_next ^ (rptr_next >> 1);
            dsk_spare <= read_word ? (fill >= 9'd7) : (fill >= 9'd6);
        end
    end

    // Capture at the SRAM output
    // The data register loads every cycle with no enable, to keep logic off the SRAM output.
    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pending <= 1'b0;
            elastic_word <= '0;
            elastic_valid <= 1'b0;
        end else begin
            read_pending <= read_word;
            elastic_word <= elastic_data;
            elastic_valid <= read_pending & ~restarting;
        end
    end

    jte_rx_framer u_framer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .flush         (restarting),
        .in_valid      (elastic_valid),
        .in_word       (elastic_word),
        .out_valid     (aligned_valid),
        .out_word      (aligned_word),
        .out_pos       (aligned_pos),
        .out_payload   (aligned_payload),
        .framed        (aligned_framed),
        .offset        (frame_offset),
        .frame_lost    (frame_lost),
        .frame_matched (frame_matched)
    );

    jte_rx_descrambler u_descrambler (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable      (descramble_enable),
        .in_valid    (aligned_valid),
        .in_word     (aligned_word),
        .in_pos      (aligned_pos),
        .in_payload  (aligned_payload),
        .in_framed   (aligned_framed),
        .out_valid   (clear_valid),
        .out_word    (clear_word),
        .out_pos     (clear_pos),
        .out_payload (clear_payload),
        .out_framed  (clear_framed)
    );

    // Drive aligned output ports
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dsk_framed <= 1'b0;
            dsk_word_valid <= 1'b0;
            dsk_pos <= '0;
            dsk_word <= '0;
        end else begin
            dsk_framed <= clear_framed;
            dsk_word_valid <= clear_valid & clear_framed & clear_payload;
            if (!clear_framed) begin
                dsk_pos <= '0;
            end else if (clear_valid) begin
                dsk_pos <= clear_pos;
                dsk_word <= clear_word;
            end
        end
    end

    jte_rx_prbs u_prbs (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .active      (prbs_enable & ~bonded & clear_framed & ~restarting),
        .in_valid    (clear_valid & clear_payload),
        .in_word     (clear_word),
        .locked      (prbs_locked),
        .error_valid (prbs_error_valid),
        .error_bits  (prbs_error_bits)
    );

    jte_rx_regs u_regs (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .rb_valid          (rb_valid),
        .rb_write          (rb_write),
        .rb_addr           (rb_addr),
        .rb_wdata          (rb_wdata),
        .rb_rdata          (rb_rdata),
        .framed            (dsk_framed),
        .stopped           (stopped),
        .restarting        (restarting),
        .prbs_locked       (prbs_locked),
        .bonded            (bonded),
        .spare             (dsk_spare),
        .offset            (frame_offset),
        .fill              (restarting ? 9'd0 : fill),
        .frame_lost        (frame_lost),
        .frame_matched     (frame_matched),
        .prbs_error_valid  (prbs_error_valid),
        .prbs_error_bits   (prbs_error_bits),
        .empty_advance     (empty_advance),
        .overflow          (overflow_event),
        .restart_done      (meas_restart),
        .stop_event        (stop_event),
        .descramble_enable (descramble_enable),
        .prbs_enable       (prbs_enable),
        .software_restart  (software_restart)
    );

    // Check the Gray launch registers
    // Each bus may move by one bit per edge only while the other side can look at it. A restart
    // clears a pointer at once, but the far side is then held in reset, so those edges are left out.
    // Simulation may start the registers at random, and a derived reset that starts low gives no
    // falling edge, so there each check is armed only once its side has left reset. Synthesis
    // reads the checks unarmed, since the arming registers change its netlist.
`ifdef SYNTHESIS
    wptr_gray_step: assert property (@(posedge lane_clk) disable iff (!write_rst_n)
        $countones(wptr_gray ^ $past(wptr_gray)) <= 1);
    words_gray_step: assert property (@(posedge lane_clk) disable iff (!lane_side_rst_n)
        $countones(words_gray ^ $past(words_gray)) <= 1);
    rptr_gray_step: assert property (@(posedge core_clk) disable iff (!read_rst_n)
        restarting || $past(restarting) || $countones(rptr_gray ^ $past(rptr_gray)) <= 1);
`else
    bit write_checks_armed = 1'b0;
    bit lane_checks_armed = 1'b0;
    bit read_checks_armed = 1'b0;

    always @(posedge write_rst_n) write_checks_armed <= 1'b1;
    always @(posedge lane_side_rst_n) lane_checks_armed <= 1'b1;
    always @(posedge read_rst_n) read_checks_armed <= 1'b1;

    wptr_gray_step: assert property (@(posedge lane_clk) disable iff (!write_rst_n || !write_checks_armed)
        $countones(wptr_gray ^ $past(wptr_gray)) <= 1);
    words_gray_step: assert property (@(posedge lane_clk) disable iff (!lane_side_rst_n || !lane_checks_armed)
        $countones(words_gray ^ $past(words_gray)) <= 1);
    rptr_gray_step: assert property (@(posedge core_clk) disable iff (!read_rst_n || !read_checks_armed)
        restarting || $past(restarting) || $countones(rptr_gray ^ $past(rptr_gray)) <= 1);
`endif

endmodule
