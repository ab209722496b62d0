// Stimulus NCO and wander position

module jte_stim_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        restart,
    input  logic [31:0] increment,
    input  logic [23:0] wander_step,
    input  logic        wander_enable,
    output logic [7:0]  sine_address,
    output logic [7:0]  wander_address,
    output logic        negative,
    output logic        wander_used
);

    logic [31:0] phase;
    logic [31:0] phase_now;
    logic [7:0]  wander_index;
    logic [7:0]  index_now;
    logic [23:0] entry_frames;
    logic [23:0] frames_now;
    logic        entry_done;

    // Take the restart values
    assign phase_now  = restart ? 32'd0 : phase;
    assign index_now  = restart ? 8'd0 : wander_index;
    assign frames_now = restart ? 24'd1 : entry_frames;

    // Fold the phase into the quarter wave
    assign sine_address   = phase_now[30] ? ~phase_now[29:22] : phase_now[29:22];
    assign wander_address = index_now;

    // Count frames of the current wander entry
    // The count includes the frame being stepped, so a step length of 0 acts as 1 without extra logic.
    assign entry_done = frames_now >= wander_step;

    // Advance once per frame step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= '0;
            wander_index <= '0;
            entry_frames <= 24'd1;
            negative     <= 1'b0;
            wander_used  <= 1'b0;
        end else if (start) begin
            phase        <= phase_now + increment;
            wander_index <= entry_done ? index_now + 8'd1 : index_now;
            entry_frames <= entry_done ? 24'd1 : frames_now + 24'd1;
            negative     <= phase_now[31];
            wander_used  <= wander_enable;
        end
    end

endmodule
