// TIE measurement

module jte_tie (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  meas_phase,
    input  logic [15:0] meas_words,
    input  logic        meas_run,
    input  logic        meas_restart,
    input  logic [4:0]  loop_shift,
    input  logic        loop_hold,
    input  logic        acquire_request,
    input  logic        increment_write,
    input  logic [23:0] increment_wdata,
    output logic        tie_valid,
    output logic [23:0] tie_sample,
    output logic        seed,
    output logic        seeded,
    output logic        acquiring,
    output logic        acquired,
    output logic [23:0] increment,
    output logic [15:0] word_rate
);

    logic [6:0]  phase_now;
    logic [15:0] words_now;
    logic        run_now;
    logic        restart_now;

    logic [6:0]  phase_previous;
    logic [6:0]  phase_step;
    logic [31:0] client_phase;
    logic [23:0] ideal_low;
    logic [23:0] ideal_high;
    logic        ideal_carry;
    logic [6:0]  cycle_count;

    logic [31:0] client_sample;
    logic [31:0] client_previous;
    logic [31:0] ideal_sample;
    logic        ideal_sample_carry;
    logic [23:0] increment_used;

    logic [9:0]  acquire_count;
    logic [31:0] acquire_start;
    logic        acquire_difference_valid;
    logic        acquire_measure;
    logic [31:0] acquire_difference;

    logic        process_difference;
    logic        process_tie;
    logic        process_error;
    logic        process_shift;
    logic        process_trim;
    logic        process_trim_high;

    logic [41:0] trim;
    logic        trim_carry;
    logic [20:0] trim_high_term;
    logic [31:0] tie_difference;
    logic [31:0] slope_difference;
    logic [15:0] slope;
    logic [25:0] error;
    logic [41:0] error_shifted;

    logic [8:0]  word_tick_count;
    logic [15:0] words_start;

    // Register inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_now   <= '0;
            words_now   <= '0;
            run_now     <= 1'b0;
            restart_now <= 1'b0;
        end else begin
            phase_now   <= meas_phase;
            words_now   <= meas_words;
            run_now     <= meas_run;
            restart_now <= meas_restart;
        end
    end

    // Unwrap phase and advance ideal phase
    // The ideal phase is kept as two 24-bit halves with the low half's carry pending for one
    // cycle, so the per-cycle add closes over 24 bits. The TIE subtraction adds the pending carry.
    logic        running;
    logic [31:0] client_next;
    logic [24:0] ideal_low_next;
    logic [23:0] ideal_high_next;
    logic        tick;

    assign running         = seeded && run_now && !restart_now;
    assign client_next     = client_phase + {{25{phase_step[6]}}, phase_step};
    assign ideal_low_next  = {1'b0, ideal_low} + {1'b0, increment};
    assign ideal_high_next = ideal_high + {24{increment[23]}} + {23'd0, ideal_carry};
    assign tick            = running && (cycle_count == 7'd127);

    // Decide the tick's role
    logic acquire_wanted;
    logic acquire_begin;
    logic acquire_finish;
    logic track_tick;

    assign acquire_wanted = !acquired && !loop_hold;
    assign acquire_begin  = tick && !acquiring && acquire_wanted;
    assign acquire_finish = tick && acquiring && (acquire_count == 10'd512);
    assign track_tick     = tick && !acquiring && !acquire_wanted;

    // Saturate the trim accumulator to the increment
    logic [23:0] trim_increment;

    always_comb begin
        if (trim[41] && !(&trim[40:39])) begin
            trim_increment = 24'h800000;
        end else if (!trim[41] && (|trim[40:39])) begin
            trim_increment = 24'h7fffff;
        end else begin
            trim_increment = trim[39:16];
        end
    end

    // Track client and ideal phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_previous  <= '0;
            phase_step      <= '0;
            client_phase       <= '0;
            ideal_low          <= '0;
            ideal_high         <= '0;
            ideal_carry        <= 1'b0;
            cycle_count        <= '0;
            client_sample      <= '0;
            client_previous    <= '0;
            ideal_sample       <= '0;
            ideal_sample_carry <= 1'b0;
            increment_used     <= '0;
            increment       <= '0;
            seeded          <= 1'b0;
        end else if (restart_now) begin
            phase_previous <= phase_now;
            phase_step     <= '0;
            client_phase   <= {25'd0, phase_now};
            ideal_low      <= {1'd0, phase_now, 16'd0};
            ideal_high     <= '0;
            ideal_carry    <= 1'b0;
            cycle_count    <= '0;
            client_sample  <= {25'd0, phase_now};
            seeded         <= 1'b1;
        end else if (running) begin
            phase_previous <= phase_now;
            phase_step     <= phase_now - phase_previous;
            client_phase   <= client_next;
            cycle_count    <= cycle_count + 7'd1;

            if (acquire_finish) begin
                ideal_low   <= {client_next[7:0], 16'd0};
                ideal_high  <= client_next[31:8];
                ideal_carry <= 1'b0;
            end else begin
                ideal_low   <= ideal_low_next[23:0];
                ideal_high  <= ideal_high_next;
                ideal_carry <= ideal_low_next[24];
            end

            if (tick) begin
                client_sample      <= client_next;
                client_previous    <= client_sample;
                ideal_sample       <= {ideal_high_next, ideal_low_next[23:16]};
                ideal_sample_carry <= ideal_low_next[24];
                increment_used     <= increment;
                increment          <= trim_increment;
            end
        end
    end

    // Sequence acquisition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquiring     <= 1'b0;
            acquired      <= 1'b0;
            acquire_count <= '0;
            acquire_start <= '0;
            seed          <= 1'b0;
        end else begin
            seed <= restart_now || acquire_finish;

            if (restart_now) begin
                acquiring     <= acquire_wanted;
                acquire_count <= '0;
                acquire_start <= {25'd0, phase_now};
            end else if (acquire_begin) begin
                acquiring     <= 1'b1;
                acquire_count <= '0;
                acquire_start <= client_next;
            end else if (acquire_finish) begin
                acquiring <= 1'b0;
            end else if (tick && acquiring) begin
                acquire_count <= acquire_count + 10'd1;
            end

            if (acquire_request) begin
                acquired <= 1'b0;
            end else if (acquire_finish || increment_write) begin
                acquired <= 1'b1;
            end
        end
    end

    // Form TIE and slope
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            process_difference <= 1'b0;
            process_tie        <= 1'b0;
            process_error      <= 1'b0;
            process_shift      <= 1'b0;
            process_trim       <= 1'b0;
            tie_difference     <= '0;
            slope_difference   <= '0;
            tie_valid          <= 1'b0;
            tie_sample         <= '0;
            slope              <= '0;
            error              <= '0;
            error_shifted      <= '0;
        end else begin
            process_difference <= track_tick;
            process_tie        <= process_difference;
            process_error      <= process_tie;
            process_shift      <= process_error;
            process_trim       <= process_shift && !loop_hold;
            tie_valid          <= process_tie;

            if (process_difference) begin
                tie_difference   <= client_sample - ideal_sample - {23'd0, ideal_sample_carry, 8'd0};
                slope_difference <= client_sample - client_previous;
            end

            if (process_tie) begin
                if (tie_difference[31] && !(&tie_difference[30:23])) begin
                    tie_sample <= 24'h800000;
                end else if (!tie_difference[31] && (|tie_difference[30:23])) begin
                    tie_sample <= 24'h7fffff;
                end else begin
                    tie_sample <= tie_difference[23:0];
                end

                if (slope_difference[31] && !(&slope_difference[30:15])) begin
                    slope <= 16'h8000;
                end else if (!slope_difference[31] && (|slope_difference[30:15])) begin
                    slope <= 16'h7fff;
                end else begin
                    slope <= slope_difference[15:0];
                end
            end

            if (process_error) begin
                error <= {slope[15], slope, 9'd0} - {{2{increment_used[23]}}, increment_used};
            end

            if (process_shift) begin
                error_shifted <= {{16{error[25]}}, error} <<< (5'd16 - (loop_shift > 5'd16 ? 5'd16 : loop_shift));
            end
        end
    end

    // Measure acquired slope
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire_difference_valid <= 1'b0;
            acquire_measure          <= 1'b0;
            acquire_difference       <= '0;
        end else begin
            acquire_difference_valid <= tick && acquiring && (acquire_count == 10'd511);
            acquire_measure          <= acquire_difference_valid;

            if (acquire_difference_valid) begin
                acquire_difference <= client_sample - acquire_start;
            end
        end
    end

    // Saturate acquired slope
    logic [23:0] acquire_increment;

    always_comb begin
        if (acquire_difference[31] && !(&acquire_difference[30:23])) begin
            acquire_increment = 24'h800000;
        end else if (!acquire_difference[31] && (|acquire_difference[30:23])) begin
            acquire_increment = 24'h7fffff;
        end else begin
            acquire_increment = acquire_difference[23:0];
        end
    end

    // Accumulate trim
    // The error is added over two cycles, low half first. Only the next tick reads the sum, so the split costs nothing.
    logic [21:0] trim_low_sum;

    assign trim_low_sum = {1'b0, trim[20:0]} + {1'b0, error_shifted[20:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trim              <= '0;
            trim_carry        <= 1'b0;
            trim_high_term    <= '0;
            process_trim_high <= 1'b0;
        end else begin
            process_trim_high <= process_trim && !increment_write && !acquire_measure;

            if (increment_write) begin
                trim <= {{2{increment_wdata[23]}}, increment_wdata, 16'd0};
            end else if (acquire_measure) begin
                trim <= {{2{acquire_increment[23]}}, acquire_increment, 16'd0};
            end else if (process_trim) begin
                trim[20:0]     <= trim_low_sum[20:0];
                trim_carry     <= trim_low_sum[21];
                trim_high_term <= error_shifted[41:21];
            end else if (process_trim_high) begin
                trim[41:21] <= trim[41:21] + trim_high_term + {20'd0, trim_carry};
            end
        end
    end

    // Count words per 512 ticks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_tick_count <= '0;
            words_start     <= '0;
            word_rate       <= '0;
        end else if (restart_now) begin
            word_tick_count <= '0;
            words_start     <= words_now;
        end else if (tick) begin
            word_tick_count <= word_tick_count + 9'd1;

            if (word_tick_count == 9'd511) begin
                word_rate   <= words_now - words_start;
                words_start <= words_now;
            end
        end
    end

endmodule
