// Activity file for power

module power_trace;

    string file_name;

    // Open the activity file named by +saif, from time zero
    initial begin
        if ($value$plusargs("saif=%s", file_name)) begin
            $dumpfile(file_name);
            $dumpvars;
        end
    end

endmodule

bind jte_tb power_trace u_power_trace ();
