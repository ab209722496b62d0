// Band filter history and trackers

module jte_band_state (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        shift_input,
    input  logic        shift_output,
    input  logic        add_square,
    input  logic        finish,
    input  logic [23:0] sample,
    input  logic [23:0] section_output,
    input  logic [41:0] square,
    input  logic [15:0] settle,
    input  logic [15:0] window_mask,
    output logic [23:0] x1,
    output logic [23:0] x2,
    output logic [23:0] h1,
    output logic [23:0] h2,
    output logic [23:0] y1,
    output logic [23:0] y2,
    output logic [23:0] maximum,
    output logic [23:0] minimum,
    output logic [47:0] sum,
    output logic        sum_carry,
    output logic        sum_saturated,
    output logic        tracking,
    output logic        window_end
);

    logic [15:0] settle_left;
    logic [15:0] window_count;
    logic        window_first;

    assign window_end = (window_count >= window_mask);

    // Shift filter history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x1 <= '0;
            x2 <= '0;
            h1 <= '0;
            h2 <= '0;
            y1 <= '0;
            y2 <= '0;
        end else if (clear) begin
            x1 <= '0;
            x2 <= '0;
            h1 <= '0;
            h2 <= '0;
            y1 <= '0;
            y2 <= '0;
        end else begin
            if (shift_input) begin
                x1 <= sample;
                x2 <= x1;
                h1 <= section_output;
                h2 <= h1;
            end

            if (shift_output) begin
                y1 <= section_output;
                y2 <= y1;
            end
        end
    end

    // Track extremes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            maximum <= '0;
            minimum <= '0;
        end else if (shift_output && tracking) begin
            if (window_first || ($signed(section_output) > $signed(maximum))) begin
                maximum <= section_output;
            end

            if (window_first || ($signed(section_output) < $signed(minimum))) begin
                minimum <= section_output;
            end
        end
    end

    // Sum squares in two halves
    // The carry out of the low half is kept pending for the next add, as in the MAC, and the
    // result stage adds a carry that is still pending at the end of the window.
    logic [23:0] sum_low;
    logic [23:0] sum_high;
    logic [24:0] sum_low_next;
    logic [24:0] sum_high_next;

    assign sum_low_next  = {1'b0, window_first ? 24'd0 : sum_low} + {1'b0, square[23:0]};
    assign sum_high_next = {1'b0, window_first ? 24'd0 : sum_high} + {7'd0, square[41:24]} + {24'd0, sum_carry && !window_first};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_low       <= '0;
            sum_high      <= '0;
            sum_carry     <= 1'b0;
            sum_saturated <= 1'b0;
        end else if (add_square && tracking) begin
            sum_low       <= sum_low_next[23:0];
            sum_high      <= sum_high_next[23:0];
            sum_carry     <= sum_low_next[24];
            sum_saturated <= (sum_saturated && !window_first) || sum_high_next[24];
        end
    end

    assign sum = {sum_high, sum_low};

    // Count settling and window samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_left  <= '0;
            window_count <= '0;
            window_first <= 1'b1;
            tracking     <= 1'b1;
        end else if (clear) begin
            settle_left  <= settle;
            window_count <= '0;
            window_first <= 1'b1;
            tracking     <= (settle == 16'd0);
        end else if (finish) begin
            if (!tracking) begin
                settle_left <= settle_left - 16'd1;
                tracking    <= (settle_left == 16'd1);
            end else if (window_end) begin
                window_count <= '0;
                window_first <= 1'b1;
            end else begin
                window_count <= window_count + 16'd1;
                window_first <= 1'b0;
            end
        end
    end

endmodule
