// Bonded PRBS-31 checker

module jte_bonded_prbs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic             clear_errors,
    input  logic [3:0]       dsk_word_valid,
    input  logic [3:0][31:0] dsk_word,
    output logic             running,
    output logic             prbs_lock,
    output logic [31:0]      errors
);

    logic [3:0]        word_valid;
    logic [3:0][31:0]  word;
    logic [127:0]      block;
    logic              block_valid;
    logic [158:0]      extended;
    logic [30:0]       history;
    logic              history_valid;

    logic [127:0]      error_bits;
    logic [31:0][2:0]  nibble_count;
    logic              nibble_valid;
    logic [7:0][4:0]   group_count;
    logic              group_valid;
    logic [7:0]        block_errors;
    logic [7:0]        block_sum;
    logic              block_checked;
    logic [1:0]        clean_run;
    logic [1:0]        error_run;
    logic [32:0]       error_total;

    // register the aligned words at the ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= '0;
        end else begin
            word_valid <= dsk_word_valid;
        end
    end

    always_ff @(posedge clk) begin
        word <= dsk_word;
    end

    // assemble the client block, lane 0 first
    assign block = {word[0], word[1], word[2], word[3]};
    assign block_valid = enable & (&word_valid);
    assign running = enable;

    // predict each bit from the bits 28 and 31 earlier
    // The O.150 pattern is the register's inverted output, so a right bit differs from the XOR.
    assign extended = {history, block};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
            history_valid <= 1'b0;
        end else begin
            if (!enable) begin
                history_valid <= 1'b0;
            end else if (block_valid) begin
                history <= block[30:0];
                history_valid <= 1'b1;
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 128; k++) begin
            error_bits[k] = ~(extended[k] ^ extended[k + 28] ^ extended[k + 31]);
        end
    end

    // count the error bits in three stages
    always_ff @(posedge clk) begin
        for (int g = 0; g < 32; g++) begin
            nibble_count[g] <= 3'(error_bits[4 * g]) + 3'(error_bits[4 * g + 1]) + 3'(error_bits[4 * g + 2]) + 3'(error_bits[4 * g + 3]);
        end

        for (int g = 0; g < 8; g++) begin
            group_count[g] <= 5'(nibble_count[4 * g]) + 5'(nibble_count[4 * g + 1]) + 5'(nibble_count[4 * g + 2]) + 5'(nibble_count[4 * g + 3]);
        end
    end

    always_comb begin
        block_sum = '0;
        for (int g = 0; g < 8; g++) begin
            block_sum = block_sum + 8'(group_count[g]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble_valid <= 1'b0;
            group_valid <= 1'b0;
            block_checked <= 1'b0;
            block_errors <= '0;
        end else begin
            nibble_valid <= block_valid & history_valid;
            group_valid <= nibble_valid & enable;
            block_checked <= group_valid & enable;
            block_errors <= block_sum;
        end
    end

    // accumulate and saturate the error count
    assign error_total = {1'b0, errors} + {25'd0, block_errors};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= '0;
        end else if (clear_errors) begin
            errors <= '0;
        end else if (block_checked) begin
            errors <= error_total[32] ? 32'hFFFF_FFFF : error_total[31:0];
        end
    end

    // Lock after four clean blocks in a row, unlock after four errored blocks in a row.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prbs_lock <= 1'b0;
            clean_run <= '0;
            error_run <= '0;
        end else if (!enable) begin
            prbs_lock <= 1'b0;
            clean_run <= '0;
            error_run <= '0;
        end else if (block_checked) begin
            if (block_errors == 8'd0) begin
                error_run <= '0;
                clean_run <= (clean_run == 2'd3) ? clean_run : clean_run + 2'd1;
                if (clean_run == 2'd3) begin
                    prbs_lock <= 1'b1;
                end
            end else begin
                clean_run <= '0;
                error_run <= (error_run == 2'd3) ? error_run : error_run + 2'd1;
                if (error_run == 2'd3) begin
                    prbs_lock <= 1'b0;
                end
            end
        end
    end

endmodule
