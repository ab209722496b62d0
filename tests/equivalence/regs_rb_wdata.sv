    // Nothing assumed: any reset, any request traffic and any unit replies

    // The copy without reset keeps its old word from a reset until the next accepted request.
    // That request loads it in the same edge that raises a unit's rb_valid or the table request,
    // so the word is compared only while one of those is high.
    // compared below: rb_wdata
    always @* begin
        if (gold_rx_rb_valid || gold_measure_rb_valid || gold_stim_rb_valid || gold_table_request) begin
            assert (gold_rb_wdata == gate_rb_wdata);
        end
    end
