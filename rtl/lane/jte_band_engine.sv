// Band filter engine

module jte_band_engine #(
    parameter int BANDS = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    sample_valid,
    input  logic [23:0]             sample,
    input  logic                    seed,
    input  logic [BANDS-1:0]        band_enable,
    input  logic [4:0]              window,
    input  logic [15:0]             settle,
    input  logic [BANDS*10*18-1:0]  coefficients,
    output logic [BANDS-1:0]        band_on,
    output logic [BANDS-1:0]        band_settling,
    output logic                    res_valid,
    output logic [1:0]              res_band,
    output logic [23:0]             res_pp,
    output logic [31:0]             res_ms
);

    logic             busy;
    logic [1:0]       slot;
    logic [3:0]       cycle;
    logic [BANDS-1:0] fresh;
    logic             seed_pending;

    // Clamp window size
    logic [4:0]  window_size;
    logic [15:0] window_mask;

    assign window_size = (window > 5'd16) ? 5'd16 : window;
    assign window_mask = 16'((17'd1 << window_size) - 17'd1);

    // Step the schedule
    logic schedule_last;

    assign schedule_last = (slot == 2'(BANDS)) && (cycle == 4'd9);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            slot  <= '0;
            cycle <= '0;
        end else if (!busy) begin
            busy  <= sample_valid;
            slot  <= '0;
            cycle <= '0;
        end else if (schedule_last) begin
            busy <= 1'b0;
        end else if (cycle == 4'd11) begin
            slot  <= slot + 2'd1;
            cycle <= '0;
        end else begin
            cycle <= cycle + 4'd1;
        end
    end

    // Apply enables and seeds between schedules
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_on      <= '0;
            fresh        <= '0;
            seed_pending <= 1'b0;
        end else if (!busy) begin
            band_on      <= band_enable;
            fresh        <= fresh | (band_enable & ~band_on) | {BANDS{seed || seed_pending}};
            seed_pending <= 1'b0;
        end else begin
            seed_pending <= seed_pending || seed;

            for (int b = 0; b < BANDS; b++) begin
                if ((slot == 2'(b)) && (cycle == 4'd0)) begin
                    fresh[b] <= 1'b0;
                end
            end
        end
    end

    // Declare band and MAC signals
    logic [23:0] x1 [BANDS];
    logic [23:0] x2 [BANDS];
    logic [23:0] h1 [BANDS];
    logic [23:0] h2 [BANDS];
    logic [23:0] y1 [BANDS];
    logic [23:0] y2 [BANDS];
    logic [23:0] maximum [BANDS];
    logic [23:0] minimum [BANDS];
    logic [47:0] sum [BANDS];
    logic [BANDS-1:0] sum_carry;
    logic [BANDS-1:0] sum_saturated;
    logic [BANDS-1:0] tracking;
    logic [BANDS-1:0] window_end;

    logic [23:0] operand_data;
    logic [17:0] operand_coefficient;
    logic [41:0] product;
    logic [23:0] section_output;

    // Scale sample to six fraction bits
    logic [23:0] sample_scaled;

    always_comb begin
        if (sample[23] && !(&sample[22:17])) begin
            sample_scaled = 24'h800000;
        end else if (!sample[23] && (|sample[22:17])) begin
            sample_scaled = 24'h7fffff;
        end else begin
            sample_scaled = {sample[17:0], 6'd0};
        end
    end

    // Clamp square operand to 18 bits
    logic [17:0] section_clamped;

    always_comb begin
        if (section_output[23] && !(&section_output[22:17])) begin
            section_clamped = 18'h20000;
        end else if (!section_output[23] && (|section_output[22:17])) begin
            section_clamped = 18'h1ffff;
        end else begin
            section_clamped = section_output[17:0];
        end
    end

    // Select MAC operands
    logic [3:0] coefficient_index;

    always_comb begin
        case (cycle)
            4'd4:    coefficient_index = 4'd3;
            4'd5:    coefficient_index = 4'd4;
            4'd10:   coefficient_index = 4'd5;
            default: coefficient_index = cycle;
        endcase
    end

    always_comb begin
        operand_data        = section_output;
        operand_coefficient = section_clamped;

        for (int b = 0; b < BANDS; b++) begin
            if (slot == 2'(b)) begin
                case (cycle)
                    4'd0:    operand_data = sample_scaled;
                    4'd1:    operand_data = x1[b];
                    4'd2:    operand_data = x2[b];
                    4'd4:    operand_data = h1[b];
                    4'd5:    operand_data = h2[b];
                    4'd6:    operand_data = h1[b];
                    4'd7:    operand_data = h2[b];
                    4'd8:    operand_data = y1[b];
                    4'd9:    operand_data = y2[b];
                    default: operand_data = section_output;
                endcase

                for (int i = 0; i < 10; i++) begin
                    if ((cycle != 4'd3) && (coefficient_index == 4'(i))) begin
                        operand_coefficient = coefficients[(b*10+i)*18 +: 18];
                    end
                end
            end
        end
    end

    // Decode accumulator control at issue
    logic accumulate_first;
    logic accumulate_subtract;
    logic accumulate_hold;

    assign accumulate_first    = (cycle == 4'd0) || (cycle == 4'd6);
    assign accumulate_subtract = (cycle == 4'd4) || (cycle == 4'd5) || (cycle == 4'd8) || (cycle == 4'd9);
    assign accumulate_hold     = (cycle == 4'd3) || (cycle == 4'd11);

    // Gate and run the MAC
    logic mac_clk;

    jte_clock_gate u_gate_mac (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gclk        (mac_clk)
    );

    jte_band_mac u_mac (
        .clk                 (mac_clk),
        .rst_n               (rst_n),
        .operand_data        (operand_data),
        .operand_coefficient (operand_coefficient),
        .accumulate_first    (accumulate_first),
        .accumulate_subtract (accumulate_subtract),
        .accumulate_hold     (accumulate_hold),
        .product             (product),
        .section_output      (section_output)
    );

    // Gate and update each band
    for (genvar b = 0; b < BANDS; b++) begin : g_band
        logic band_clk;
        logic own_slot;
        logic next_slot;

        assign own_slot  = busy && band_on[b] && (slot == 2'(b));
        assign next_slot = busy && band_on[b] && (slot == 2'(b + 1));

        jte_clock_gate u_gate (
            .clk         (clk),
            .enable      (busy && band_on[b]),
            .test_enable (scan_en),
            .gclk        (band_clk)
        );

        jte_band_state u_state (
            .clk            (band_clk),
            .rst_n          (rst_n),
            .clear          (own_slot && (cycle == 4'd0) && fresh[b]),
            .shift_input    (own_slot && (cycle == 4'd10)),
            .shift_output   (next_slot && (cycle == 4'd3)),
            .add_square     (next_slot && (cycle == 4'd6)),
            .finish         (next_slot && (cycle == 4'd7)),
            .sample         (sample_scaled),
            .section_output (section_output),
            .square         (product),
            .settle         (settle),
            .window_mask    (window_mask),
            .x1             (x1[b]),
            .x2             (x2[b]),
            .h1             (h1[b]),
            .h2             (h2[b]),
            .y1             (y1[b]),
            .y2             (y2[b]),
            .maximum        (maximum[b]),
            .minimum        (minimum[b]),
            .sum            (sum[b]),
            .sum_carry      (sum_carry[b]),
            .sum_saturated  (sum_saturated[b]),
            .tracking       (tracking[b]),
            .window_end     (window_end[b])
        );

        assign band_settling[b] = fresh[b] || !tracking[b];
    end

    // Pick the finishing band
    logic        select_due;
    logic [1:0]  select_band;
    logic [23:0] select_maximum;
    logic [23:0] select_minimum;
    logic [47:0] select_sum;
    logic        select_carry;
    logic        select_saturated;

    always_comb begin
        select_due       = 1'b0;
        select_band      = '0;
        select_maximum   = '0;
        select_minimum   = '0;
        select_sum       = '0;
        select_carry     = 1'b0;
        select_saturated = 1'b0;

        for (int b = 0; b < BANDS; b++) begin
            if (slot == 2'(b + 1)) begin
                select_due       = busy && band_on[b] && (cycle == 4'd7) && tracking[b] && window_end[b];
                select_band      = 2'(b);
                select_maximum   = maximum[b];
                select_minimum   = minimum[b];
                select_sum       = sum[b];
                select_carry     = sum_carry[b];
                select_saturated = sum_saturated[b];
            end
        end
    end

    // Hold the selected band for scaling
    logic        result_due;
    logic [1:0]  result_band;
    logic [23:0] result_maximum;
    logic [23:0] result_minimum;
    logic [47:0] result_sum;
    logic        result_carry;
    logic        result_saturated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_due       <= 1'b0;
            result_band      <= '0;
            result_maximum   <= '0;
            result_minimum   <= '0;
            result_sum       <= '0;
            result_carry     <= 1'b0;
            result_saturated <= 1'b0;
        end else begin
            result_due <= select_due;

            if (select_due) begin
                result_band      <= select_band;
                result_maximum   <= select_maximum;
                result_minimum   <= select_minimum;
                result_sum       <= select_sum;
                result_carry     <= select_carry;
                result_saturated <= select_saturated;
            end
        end
    end

    // Scale results
    logic [23:0] range_fine;
    logic [18:0] peak_to_peak;
    logic [24:0] total_high;
    logic [47:0] mean_square;

    assign range_fine   = result_maximum - result_minimum;
    assign peak_to_peak = {1'b0, range_fine[23:6]} + {18'd0, range_fine[5]};
    assign total_high   = {1'b0, result_sum[47:24]} + {24'd0, result_carry};
    assign mean_square  = {total_high[23:0], result_sum[23:0]} >> window_size;

    // Register results at the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_band  <= '0;
            res_pp    <= '0;
            res_ms    <= '0;
        end else begin
            res_valid <= result_due;

            if (result_due) begin
                res_band <= result_band;
                res_pp   <= {5'd0, peak_to_peak};
                res_ms   <= (result_saturated || total_high[24] || (|mean_square[47:32])) ? 32'hffffffff : mean_square[31:0];
            end
        end
    end

endmodule
