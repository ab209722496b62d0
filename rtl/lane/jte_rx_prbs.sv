// PRBS-31 payload checker

module jte_rx_prbs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        active,
    input  logic        in_valid,
    input  logic [31:0] in_word,
    output logic        locked,
    output logic        error_valid,
    output logic [5:0]  error_bits
);

    localparam logic [6:0] LOCK_WORDS = 7'd64;
    localparam logic [3:0] UNLOCK_WORDS = 4'd8;

    logic [30:0] history;
    logic [62:0] stream;
    logic [31:0] error_next;
    logic [31:0] errors;
    logic        errors_valid;
    logic [1:0]  sum2 [16];
    logic [2:0]  sum4 [8];
    logic [3:0]  sum8 [4];
    logic [4:0]  sum16 [2];
    logic [5:0]  count_next;
    logic [5:0]  count;
    logic        count_valid;
    logic [6:0]  clean_words;
    logic [3:0]  errored_words;

    // Predict from bits 28 and 31 back
    // The O.150 pattern is the register's inverted output, so a right bit differs from the XOR.
    assign stream = {history, in_word};

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            error_next[j] = ~(stream[j] ^ stream[j + 28] ^ stream[j + 31]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
            errors <= '0;
            errors_valid <= 1'b0;
        end else begin
            errors_valid <= in_valid & active;
            if (in_valid) begin
                history <= stream[30:0];
                errors <= error_next;
            end
        end
    end

    // Count error bits of the word
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            sum2[i] = {1'b0, errors[2 * i]} + {1'b0, errors[2 * i + 1]};
        end
        for (int i = 0; i < 8; i++) begin
            sum4[i] = {1'b0, sum2[2 * i]} + {1'b0, sum2[2 * i + 1]};
        end
        for (int i = 0; i < 4; i++) begin
            sum8[i] = {1'b0, sum4[2 * i]} + {1'b0, sum4[2 * i + 1]};
        end
        for (int i = 0; i < 2; i++) begin
            sum16[i] = {1'b0, sum8[2 * i]} + {1'b0, sum8[2 * i + 1]};
        end
        count_next = {1'b0, sum16[0]} + {1'b0, sum16[1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            count_valid <= 1'b0;
        end else begin
            count_valid <= errors_valid & active;
            count <= count_next;
        end
    end

    // Track lock and report counted errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            clean_words <= '0;
            errored_words <= '0;
            error_valid <= 1'b0;
            error_bits <= '0;
        end else if (!active) begin
            locked <= 1'b0;
            clean_words <= '0;
            errored_words <= '0;
            error_valid <= 1'b0;
        end else begin
            error_valid <= count_valid & locked & (count != 6'd0);
            error_bits <= count;
            if (count_valid) begin
                if (count == 6'd0) begin
                    errored_words <= '0;
                    if (clean_words != LOCK_WORDS) begin
                        clean_words <= clean_words + 7'd1;
                    end
                    if (clean_words == LOCK_WORDS - 7'd1) begin
                        locked <= 1'b1;
                    end
                end else begin
                    clean_words <= '0;
                    if (errored_words != UNLOCK_WORDS) begin
                        errored_words <= errored_words + 4'd1;
                    end
                    if (errored_words == UNLOCK_WORDS - 4'd1) begin
                        locked <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
