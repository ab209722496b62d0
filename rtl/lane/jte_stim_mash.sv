// Third-order MASH 1-1-1

module jte_stim_mash (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        stage1,
    input  logic        stage2,
    input  logic        stage3,
    input  logic        finish,
    input  logic [33:0] target,
    output logic [15:0] cn
);

    logic [15:0] accumulator1;
    logic [15:0] accumulator2;
    logic [15:0] accumulator3;
    logic        carry1;
    logic        carry2;
    logic        carry3;
    logic        carry2_last;
    logic        carry3_last;
    logic        carry3_before;
    logic [16:0] sum1;
    logic [16:0] sum2;
    logic [16:0] sum3;
    logic signed [3:0]  correction;
    logic signed [18:0] cn_wide;

    assign sum1 = {1'b0, accumulator1} + {1'b0, target[15:0]};
    assign sum2 = {1'b0, accumulator2} + {1'b0, accumulator1};
    assign sum3 = {1'b0, accumulator3} + {1'b0, accumulator2};

    // Accumulate one stage per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator1 <= '0;
            accumulator2 <= '0;
            accumulator3 <= '0;
            carry1       <= 1'b0;
            carry2       <= 1'b0;
            carry3       <= 1'b0;
        end else if (clear) begin
            accumulator1 <= '0;
            accumulator2 <= '0;
            accumulator3 <= '0;
        end else begin
            if (stage1) begin
                accumulator1 <= sum1[15:0];
                carry1       <= sum1[16];
            end
            if (stage2) begin
                accumulator2 <= sum2[15:0];
                carry2       <= sum2[16];
            end
            if (stage3) begin
                accumulator3 <= sum3[15:0];
                carry3       <= sum3[16];
            end
        end
    end

    // Keep the carry history for the differentiators
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry2_last   <= 1'b0;
            carry3_last   <= 1'b0;
            carry3_before <= 1'b0;
        end else if (clear) begin
            carry2_last   <= 1'b0;
            carry3_last   <= 1'b0;
            carry3_before <= 1'b0;
        end else if (finish) begin
            carry2_last   <= carry2;
            carry3_last   <= carry3;
            carry3_before <= carry3_last;
        end
    end

    // Combine the carries and saturate the Cn
    assign correction = $signed({3'b000, carry1})
                      + $signed({3'b000, carry2}) - $signed({3'b000, carry2_last})
                      + $signed({3'b000, carry3}) - $signed({2'b00, carry3_last, 1'b0})
                      + $signed({3'b000, carry3_before});
    assign cn_wide = $signed({target[33], target[33:16]}) + $signed({{15{correction[3]}}, correction});

    always_comb begin
        if (cn_wide < 0) begin
            cn = 16'd0;
        end else if (cn_wide > 19'sd65535) begin
            cn = 16'hFFFF;
        end else begin
            cn = cn_wide[15:0];
        end
    end

endmodule
