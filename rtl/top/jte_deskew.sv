// Bonded deskew controller

module jte_deskew (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bonded,
    input  logic             clear_align_errors,
    input  logic             clear_lock_losses,

    input  logic [3:0]       dsk_spare,
    input  logic [3:0]       dsk_stopped,
    input  logic [3:0]       dsk_framed,
    input  logic [3:0][11:0] dsk_pos,
    output logic [3:0]       advance_port,
    output logic [3:0]       bonded_port,

    output logic             lock,
    output logic [2:0]       state_code,
    output logic [3:0]       framed,
    output logic [3:0]       stopped,
    output logic [3:0][6:0]  lead,
    output logic [31:0]      align_errors,
    output logic [31:0]      lock_losses
);

    localparam int SETTLE_CYCLES = 16;

    // Compare positions 16 cycles after the last hold rather than 8, so that a lane may take up to
    // 14 cycles from its dsk_advance pin to its dsk_pos pin.
    localparam int CHECK_CYCLES = 16;
    localparam logic [12:0] FRAME_WORDS = 13'd4080;

    typedef enum logic [2:0] {
        OFF = 3'd0,
        INDEPENDENT = 3'd1,
        SETTLE = 3'd2,
        LATCH = 3'd3,
        LEAD = 3'd4,
        HOLD = 3'd5,
        CHECK = 3'd6,
        LOCKED = 3'd7
    } state_t;

    state_t            state;
    logic [3:0]        spare;
    logic [3:0][11:0]  position;
    logic [3:0][11:0]  latched;
    logic [3:0][11:0]  difference;
    logic [3:0][11:0]  distance;
    logic [3:0][6:0]   hold_count;
    logic [1:0]        reference;
    logic              lead_phase;
    logic [4:0]        timer;

    logic              all_running;
    logic              step;
    logic              positions_equal;
    logic              distances_small;
    logic [3:0]        advance;
    logic              align_error;
    logic              lock_loss;

    // register the lane status at the ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare <= '0;
            stopped <= '0;
            framed <= '0;
            position <= '0;
        end else begin
            spare <= dsk_spare;
            stopped <= dsk_stopped;
            framed <= dsk_framed;
            position <= dsk_pos;
        end
    end

    assign all_running = &framed & ~|stopped;
    assign step = &spare;
    assign positions_equal = (position[0] == position[1]) & (position[0] == position[2]) & (position[0] == position[3]);

    // choose the advances of this cycle
    always_comb begin
        case (state)
            OFF: advance = 4'b0000;
            INDEPENDENT: advance = spare;
            HOLD: begin
                for (int n = 0; n < 4; n++) begin
                    advance[n] = step & (hold_count[n] == 7'd0);
                end
            end
            default: advance = {4{step}};
        endcase
    end

    // drive each lane from its own register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_port <= '0;
            bonded_port <= '0;
        end else begin
            advance_port <= bonded ? advance : 4'b0000;
            bonded_port <= {4{bonded}};
        end
    end

    // measure each lane ahead of the reference lane, modulo the frame
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            logic [12:0] raw;
            raw = {1'b0, latched[n]} - {1'b0, latched[reference]};
            difference[n] = raw[12] ? 12'(raw + FRAME_WORDS) : raw[11:0];
        end
    end

    always_comb begin
        distances_small = 1'b1;
        for (int n = 0; n < 4; n++) begin
            logic [4:0] distance_high;
            distance_high = 5'(distance[n] >> 7);
            distances_small = distances_small & (distance_high == 5'd0);
        end
    end

    // run the deskew sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OFF;
            latched <= '0;
            distance <= '0;
            lead <= '0;
            hold_count <= '0;
            reference <= '0;
            lead_phase <= 1'b0;
            timer <= '0;
            align_error <= 1'b0;
            lock_loss <= 1'b0;
        end else begin
            align_error <= 1'b0;
            lock_loss <= 1'b0;

            if (!bonded) begin
                state <= OFF;
                hold_count <= '0;
            end else if (state != OFF && state != INDEPENDENT && !all_running) begin
                state <= INDEPENDENT;
                hold_count <= '0;
                lock_loss <= state == LOCKED;
            end else begin
                case (state)
                    OFF: state <= INDEPENDENT;

                    INDEPENDENT: begin
                        timer <= '0;
                        if (all_running) begin
                            state <= SETTLE;
                        end
                    end

                    SETTLE: begin
                        timer <= timer + 5'd1;
                        if (timer == 5'(SETTLE_CYCLES - 1)) begin
                            state <= LATCH;
                        end
                    end

                    LATCH: begin
                        latched <= position;
                        reference <= '0;
                        lead_phase <= 1'b0;
                        state <= LEAD;
                    end

                    LEAD: begin
                        lead_phase <= ~lead_phase;
                        if (!lead_phase) begin
                            distance <= difference;
                        end else if (distances_small) begin
                            for (int n = 0; n < 4; n++) begin
                                hold_count[n] <= 7'(distance[n]);
                                lead[n] <= 7'(distance[n]);
                            end
                            state <= HOLD;
                        end else if (reference == 2'd3) begin
                            align_error <= 1'b1;
                            timer <= '0;
                            state <= SETTLE;
                        end else begin
                            reference <= reference + 2'd1;
                        end
                    end

                    HOLD: begin
                        timer <= '0;
                        if (step) begin
                            for (int n = 0; n < 4; n++) begin
                                if (hold_count[n] != 7'd0) begin
                                    hold_count[n] <= hold_count[n] - 7'd1;
                                end
                            end
                        end

                        if (hold_count == '0) begin
                            state <= CHECK;
                        end
                    end

                    CHECK: begin
                        timer <= timer + 5'd1;
                        if (timer == 5'(CHECK_CYCLES - 1)) begin
                            timer <= '0;
                            if (positions_equal) begin
                                state <= LOCKED;
                            end else begin
                                align_error <= 1'b1;
                                state <= SETTLE;
                            end
                        end
                    end

                    LOCKED: begin
                        if (!positions_equal) begin
                            align_error <= 1'b1;
                            lock_loss <= 1'b1;
                            timer <= '0;
                            state <= SETTLE;
                        end
                    end

                    default: state <= OFF;
                endcase
            end
        end
    end

    assign lock = state == LOCKED;
    assign state_code = state;

    // count alignment errors and lock losses
    jte_counter #(.WIDTH(32)) u_align_errors (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear_align_errors),
        .increment (align_error),
        .count     (align_errors)
    );

    jte_counter #(.WIDTH(32)) u_lock_losses (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear_lock_losses),
        .increment (lock_loss),
        .count     (lock_losses)
    );

endmodule
