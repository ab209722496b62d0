// OTN frame aligner

module jte_rx_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        in_valid,
    input  logic [31:0] in_word,
    output logic        out_valid,
    output logic [31:0] out_word,
    output logic [11:0] out_pos,
    output logic        out_payload,
    output logic        framed,
    output logic [4:0]  offset,
    output logic        frame_lost,
    output logic        frame_matched
);

    localparam logic [23:0] FAS_HIGH = 24'hF6F6F6;
    localparam logic [23:0] FAS_LOW = 24'h282828;
    localparam logic [11:0] LAST_POSITION = 12'd4079;
    localparam logic [9:0]  LAST_ROW_WORD = 10'd1019;
    localparam logic [9:0]  FIRST_PAYLOAD = 10'd4;
    localparam logic [9:0]  LAST_PAYLOAD = 10'd955;
    localparam logic [2:0]  LOSS_FRAMES = 3'd5;

    typedef enum logic [1:0] {
        HUNT    = 2'd0,
        PRESYNC = 2'd1,
        INFRAME = 2'd2
    } frame_state_t;

    frame_state_t state;
    frame_state_t state_next;

    logic [95:0] window;
    logic        window_valid;

    logic [31:0] high_next;
    logic [31:0] low_next;
    logic [31:0] match_high;
    logic [31:0] match_low;
    logic [31:0] compare_word;
    logic        compare_valid;

    logic [31:0] hit;
    logic [4:0]  first_offset;
    logic        fas_any;
    logic [4:0]  fas_offset;
    logic        fas_at_offset;
    logic [31:0] found_word;
    logic        found_valid;

    logic [11:0] position;
    logic [9:0]  row_word;
    logic [11:0] slot_position;
    logic [9:0]  slot_row_word;
    logic [2:0]  error_frames;
    logic        position_zero;

    // Shift words into the window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            window_valid <= 1'b0;
        end else if (flush) begin
            window <= '0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= in_valid;
            if (in_valid) begin
                window <= {window[63:0], in_word};
            end
        end
    end

    // Compare FAS halves at every offset
    always_comb begin
        for (int o = 0; o < 32; o++) begin
            high_next[o] = window[95 - o -: 24] == FAS_HIGH;
            low_next[o] = window[71 - o -: 24] == FAS_LOW;
        end
    end

    // Register compares and aligned word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_high <= '0;
            match_low <= '0;
            compare_word <= '0;
            compare_valid <= 1'b0;
        end else begin
            match_high <= high_next;
            match_low <= low_next;
            compare_word <= window[7'd95 - {2'd0, offset} -: 32];
            compare_valid <= window_valid & ~flush;
        end
    end

    // Encode the lowest matching offset
    assign hit = match_high & match_low;

    always_comb begin
        first_offset = '0;
        for (int o = 31; o >= 0; o--) begin
            if (hit[o]) begin
                first_offset = 5'(o);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fas_any <= 1'b0;
            fas_offset <= '0;
            fas_at_offset <= 1'b0;
            found_word <= '0;
            found_valid <= 1'b0;
        end else begin
            fas_any <= |hit;
            fas_offset <= first_offset;
            fas_at_offset <= hit[offset];
            found_word <= compare_word;
            found_valid <= compare_valid & ~flush;
        end
    end

    // Number the slot
    assign position_zero = position == LAST_POSITION;
    assign slot_position = position_zero ? 12'd0 : position + 12'd1;
    assign slot_row_word = (row_word == LAST_ROW_WORD) ? 10'd0 : row_word + 10'd1;

    // Step the alignment states
    always_comb begin
        state_next = state;
        case (state)
            HUNT: begin
                if (fas_any) begin
                    state_next = PRESYNC;
                end
            end
            PRESYNC: begin
                if (position_zero && fas_at_offset) begin
                    state_next = INFRAME;
                end else if (position_zero) begin
                    state_next = HUNT;
                end
            end
            INFRAME: begin
                if (position_zero && !fas_at_offset && error_frames == LOSS_FRAMES - 3'd1) begin
                    state_next = HUNT;
                end
            end
            default: begin
                state_next = HUNT;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            offset <= '0;
            position <= '0;
            row_word <= '0;
            error_frames <= '0;
            framed <= 1'b0;
            frame_lost <= 1'b0;
            frame_matched <= 1'b0;
            out_valid <= 1'b0;
            out_word <= '0;
            out_pos <= '0;
            out_payload <= 1'b0;
        end else if (flush) begin
            state <= HUNT;
            error_frames <= '0;
            framed <= 1'b0;
            frame_lost <= 1'b0;
            frame_matched <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            frame_lost <= 1'b0;
            frame_matched <= 1'b0;
            out_valid <= 1'b0;
            if (found_valid) begin
                state <= state_next;
                framed <= state_next == INFRAME;
                out_valid <= state_next != HUNT;
                out_word <= found_word;

                // Start a candidate frame
                if (state == HUNT) begin
                    if (fas_any) begin
                        offset <= fas_offset;
                    end
                    position <= '0;
                    row_word <= '0;
                    error_frames <= '0;
                    out_pos <= '0;
                    out_payload <= 1'b0;
                end else begin
                    position <= slot_position;
                    row_word <= slot_row_word;
                    out_pos <= slot_position;
                    out_payload <= (slot_row_word >= FIRST_PAYLOAD) && (slot_row_word <= LAST_PAYLOAD);
                end

                // Check the FAS of each frame
                if (state != HUNT && position_zero) begin
                    if (fas_at_offset) begin
                        error_frames <= '0;
                        frame_matched <= state_next == INFRAME;
                    end else if (state == INFRAME) begin
                        error_frames <= error_frames + 3'd1;
                        frame_lost <= state_next == HUNT;
                    end
                end
            end
        end
    end

endmodule
