    // Assume the bus data of the two copies differs only while rb_valid and the table request are low
    always @* begin
        if (in_rb_valid || in_table_request) begin
            assume (in_gold_rb_wdata == in_gate_rb_wdata);
        end
    end

    // A table SRAM stores its data pins only in a cycle with enable and write both high.
    // compared below: u_sine__wdata
    // compared below: u_wander__wdata
    always @* begin
        if (gold_u_sine__enable && gold_u_sine__write) begin
            assert (gold_u_sine__wdata == gate_u_sine__wdata);
        end
        if (gold_u_wander__enable && gold_u_wander__write) begin
            assert (gold_u_wander__wdata == gate_u_wander__wdata);
        end
    end
