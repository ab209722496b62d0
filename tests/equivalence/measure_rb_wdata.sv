    // Assume the bus data of the two copies differs only while rb_valid is low
    always @* begin
        if (in_rb_valid) begin
            assume (in_gold_rb_wdata == in_gate_rb_wdata);
        end
    end

    // The TIE unit's increment port is the bus data itself.
    // compared below: u_tie.increment_wdata
    always @* begin
        if (in_rb_valid) begin
            assert (gold_u_tie_increment_wdata == gate_u_tie_increment_wdata);
        end
    end
