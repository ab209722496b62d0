// Frame-synchronous descrambler

module jte_rx_descrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        in_valid,
    input  logic [31:0] in_word,
    input  logic [11:0] in_pos,
    input  logic        in_payload,
    input  logic        in_framed,
    output logic        out_valid,
    output logic [31:0] out_word,
    output logic [11:0] out_pos,
    output logic        out_payload,
    output logic        out_framed
);

    // Build XOR taps for 32 bits
    // Each sequence bit becomes a flat XOR of the 16 state bits rather than a 32-deep chain.
    function automatic logic [767:0] sequence_taps();
        logic [255:0] running;
        logic [15:0]  feedback;
        logic [767:0] taps;
        running = '0;
        taps = '0;
        for (int i = 0; i < 16; i++) begin
            running[16 * i +: 16] = 16'(1) << i;
        end
        for (int i = 31; i >= 0; i--) begin
            feedback = running[0 +: 16] ^ running[32 +: 16] ^ running[176 +: 16] ^ running[240 +: 16];
            taps[16 * (16 + i) +: 16] = feedback;
            running = {running[239:0], feedback};
        end
        taps[255:0] = running;
        return taps;
    endfunction

    localparam logic [767:0] TAPS = sequence_taps();

    logic [15:0] history;
    logic [15:0] history_next;
    logic [15:0] history_ahead;
    logic [31:0] sequence_word;
    logic [31:0] mask;

    // Run the sequence 32 bits ahead
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            sequence_word[i] = ^(history & TAPS[16 * (16 + i) +: 16]);
        end
        for (int i = 0; i < 16; i++) begin
            history_ahead[i] = ^(history & TAPS[16 * i +: 16]);
        end
    end

    // Select the mask by frame position
    always_comb begin
        if (in_pos == 12'd0) begin
            mask = '0;
            history_next = history;
        end else if (in_pos == 12'd1) begin
            mask = 32'h0000_FFFF;
            history_next = 16'hFFFF;
        end else begin
            mask = sequence_word;
            history_next = history_ahead;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 16'hFFFF;
            out_valid <= 1'b0;
            out_word <= '0;
            out_pos <= '0;
            out_payload <= 1'b0;
            out_framed <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_framed <= in_framed;
            if (in_valid) begin
                history <= history_next;
                out_word <= enable ? in_word ^ mask : in_word;
                out_pos <= in_pos;
                out_payload <= in_payload;
            end
        end
    end

endmodule
