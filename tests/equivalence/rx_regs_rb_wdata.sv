    // Assume the bus data of the two copies differs only while rb_valid is low
    always @* begin
        if (in_rb_valid) begin
            assume (in_gold_rb_wdata == in_gate_rb_wdata);
        end
    end
