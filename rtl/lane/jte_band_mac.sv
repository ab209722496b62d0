// Band engine multiply-accumulate

module jte_band_mac (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] operand_data,
    input  logic [17:0] operand_coefficient,
    input  logic        accumulate_first,
    input  logic        accumulate_subtract,
    input  logic        accumulate_hold,
    output logic [41:0] product,
    output logic [23:0] section_output
);

    logic first_stage;
    logic subtract_stage;
    logic hold_stage;
    logic first_partial;
    logic subtract_partial;
    logic hold_partial;
    logic first_product;
    logic subtract_product;
    logic hold_product;

    logic [23:0] data_stage;
    logic [17:0] coefficient_stage;
    logic [30:0] partial_low;
    logic [30:0] partial_middle;
    logic [29:0] partial_high;
    logic [23:0] accumulator_low;
    logic [23:0] accumulator_high;
    logic        carry_pending;

    // Register operands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_stage        <= '0;
            coefficient_stage <= '0;
        end else begin
            data_stage        <= operand_data;
            coefficient_stage <= operand_coefficient;
        end
    end

    // Carry accumulator control with the product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage      <= 1'b0;
            subtract_stage   <= 1'b0;
            hold_stage       <= 1'b1;
            first_partial    <= 1'b0;
            subtract_partial <= 1'b0;
            hold_partial     <= 1'b1;
            first_product    <= 1'b0;
            subtract_product <= 1'b0;
            hold_product     <= 1'b1;
        end else begin
            first_stage      <= accumulate_first;
            subtract_stage   <= accumulate_subtract;
            hold_stage       <= accumulate_hold;
            first_partial    <= first_stage;
            subtract_partial <= subtract_stage;
            hold_partial     <= hold_stage;
            first_product    <= first_partial;
            subtract_product <= subtract_partial;
            hold_product     <= hold_partial;
        end
    end

    // Multiply in three slices
    logic signed [30:0] low_term;
    logic signed [30:0] middle_term;
    logic signed [29:0] high_term;

    assign low_term    = $signed(data_stage) * $signed({1'b0, coefficient_stage[5:0]});
    assign middle_term = $signed(data_stage) * $signed({1'b0, coefficient_stage[11:6]});
    assign high_term   = $signed(data_stage) * $signed(coefficient_stage[17:12]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low    <= '0;
            partial_middle <= '0;
            partial_high   <= '0;
        end else begin
            partial_low    <= low_term;
            partial_middle <= middle_term;
            partial_high   <= high_term;
        end
    end

    // Combine slices and invert for subtraction
    // A subtracted product leaves this register inverted. Only squares are read outside the MAC, and they are never subtracted.
    logic [41:0] product_sum;

    assign product_sum = {partial_high, 12'd0} + {{5{partial_middle[30]}}, partial_middle, 6'd0} + {{11{partial_low[30]}}, partial_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= product_sum ^ {42{subtract_partial}};
        end
    end

    // Accumulate in two halves
    // The carry out of the low half enters the high half one cycle later and is kept pending in
    // between, so the accumulate closes over 24 bits. The rounding stage adds a carry still pending.
    logic [23:0] low_base;
    logic [23:0] high_base;
    logic [24:0] low_sum;
    logic [23:0] high_sum;

    assign low_base  = first_product ? 24'd0 : accumulator_low;
    assign high_base = first_product ? 24'd0 : accumulator_high;
    assign low_sum   = {1'b0, low_base} + {1'b0, product[23:0]} + {24'd0, subtract_product};
    assign high_sum  = high_base + {{6{product[41]}}, product[41:24]} + {23'd0, carry_pending && !first_product};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_low  <= '0;
            accumulator_high <= '0;
            carry_pending    <= 1'b0;
        end else if (!hold_product) begin
            accumulator_low  <= low_sum[23:0];
            accumulator_high <= high_sum;
            carry_pending    <= low_sum[24];
        end
    end

    // Round and saturate section output
    logic [32:0] rounded;

    assign rounded = {accumulator_high, accumulator_low[23:15]} + {23'd0, carry_pending, 8'd0, accumulator_low[14]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            section_output <= '0;
        end else if (rounded[32] && !(&rounded[31:23])) begin
            section_output <= 24'h800000;
        end else if (!rounded[32] && (|rounded[31:23])) begin
            section_output <= 24'h7fffff;
        end else begin
            section_output <= rounded[23:0];
        end
    end

endmodule
