// Stimulus sine scaling and target sum

module jte_stim_scale (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic        multiply,
    input  logic        round,
    input  logic        sum,
    input  logic [15:0] amplitude,
    input  logic [15:0] sine_entry,
    input  logic        negative,
    input  logic [31:0] nominal,
    input  logic [31:0] wander_entry,
    input  logic        wander_used,
    output logic [33:0] target
);

    logic [15:0] multiplicand;
    logic [15:0] multiplier;
    logic [31:0] product;
    logic [23:0] magnitude;
    logic [33:0] base;
    logic [33:0] wander_extended;
    logic [33:0] term;

    assign wander_extended = wander_used ? {{2{wander_entry[31]}}, wander_entry} : 34'd0;

    // Load operands and the base value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplicand <= '0;
            base         <= '0;
        end else if (load) begin
            multiplicand <= amplitude;
            base         <= {2'b00, nominal} + wander_extended;
        end
    end

    // Shift and add, most significant multiplier bit first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplier <= '0;
            product    <= '0;
        end else if (load) begin
            multiplier <= sine_entry;
            product    <= '0;
        end else if (multiply) begin
            multiplier <= {multiplier[14:0], 1'b0};
            product    <= {product[30:0], 1'b0} + (multiplier[15] ? {16'd0, multiplicand} : 32'd0);
        end
    end

    // Round to 16.16, half away from zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= '0;
        end else if (round) begin
            magnitude <= product[31:8] + {23'd0, product[7]};
        end
    end

    // Add the signed sine term
    assign term = negative ? ~{10'd0, magnitude} : {10'd0, magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= '0;
        end else if (sum) begin
            target <= base + term + {33'd0, negative};
        end
    end

endmodule
