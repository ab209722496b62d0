    // Assume the reset synchronizer holds rst_n low for at least two clock cycles
    reg [1:0] reset_cycles = 2'd0;

    always @(posedge in_clk) begin
        if (in_rst_n) begin
            reset_cycles <= 2'd0;
        end else if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    always @* begin
        if (reset_cycles == 2'd1) begin
            assume (!in_rst_n);
        end
    end

    // compared below: process_error
    always @* begin
        if (in_rst_n || reset_cycles != 2'd0) begin
            assert (gold_process_error == gate_process_error);
        end
    end
