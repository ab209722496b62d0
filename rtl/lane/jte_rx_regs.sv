// Receive path registers

module jte_rx_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [7:0]  rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata,
    input  logic        framed,
    input  logic        stopped,
    input  logic        restarting,
    input  logic        prbs_locked,
    input  logic        bonded,
    input  logic        spare,
    input  logic [4:0]  offset,
    input  logic [8:0]  fill,
    input  logic        frame_lost,
    input  logic        frame_matched,
    input  logic        prbs_error_valid,
    input  logic [5:0]  prbs_error_bits,
    input  logic        empty_advance,
    input  logic        overflow,
    input  logic        restart_done,
    input  logic        stop_event,
    output logic        descramble_enable,
    output logic        prbs_enable,
    output logic        software_restart
);

    localparam int COUNTERS = 7;
    localparam logic [7:0] CONTROL_ADDR = 8'h00;
    localparam logic [7:0] STATUS_ADDR = 8'h01;
    localparam logic [7:0] FIRST_COUNTER_ADDR = 8'h02;

    logic [31:0] counter [COUNTERS];
    logic [5:0]  event_amount [COUNTERS];
    logic [5:0]  increment [COUNTERS];
    logic [COUNTERS-1:0] counter_clear;
    logic [32:0] counter_sum [COUNTERS];

    logic        write_request;
    logic [2:0]  counter_index;
    logic [31:0] read_value;

    assign write_request = rb_valid & rb_write;

    // Write control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descramble_enable <= 1'b1;
            prbs_enable <= 1'b1;
            software_restart <= 1'b0;
        end else begin
            software_restart <= write_request && rb_addr == CONTROL_ADDR && rb_wdata[2];
            if (write_request && rb_addr == CONTROL_ADDR) begin
                descramble_enable <= rb_wdata[0];
                prbs_enable <= rb_wdata[1];
            end
        end
    end

    // Collect counter events
    assign event_amount[0] = {5'd0, frame_lost};
    assign event_amount[1] = prbs_error_valid ? prbs_error_bits : 6'd0;
    assign event_amount[2] = {5'd0, empty_advance};
    assign event_amount[3] = {5'd0, overflow};
    assign event_amount[4] = {5'd0, restart_done};
    assign event_amount[5] = {5'd0, stop_event};
    assign event_amount[6] = {5'd0, frame_matched};

    // Register events ahead of the 32-bit adders
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                increment[i] <= '0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                increment[i] <= event_amount[i];
            end
        end
    end

    // Count with saturation, clear on write
    always_comb begin
        for (int i = 0; i < COUNTERS; i++) begin
            counter_clear[i] = write_request && rb_addr == FIRST_COUNTER_ADDR + 8'(i);
            counter_sum[i] = {1'b0, counter[i]} + {27'd0, increment[i]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                counter[i] <= '0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (counter_clear[i]) begin
                    counter[i] <= '0;
                end else if (counter_sum[i][32]) begin
                    counter[i] <= '1;
                end else begin
                    counter[i] <= counter_sum[i][31:0];
                end
            end
        end
    end

    // Select read data
    assign counter_index = rb_addr[2:0] - FIRST_COUNTER_ADDR[2:0];

    always_comb begin
        read_value = '0;
        if (rb_addr == CONTROL_ADDR) begin
            read_value = {30'd0, prbs_enable, descramble_enable};
        end else if (rb_addr == STATUS_ADDR) begin
            read_value = {7'd0, fill, 3'd0, offset, 2'd0, spare, bonded, prbs_locked, restarting, stopped, framed};
        end else if (rb_addr >= FIRST_COUNTER_ADDR && rb_addr < FIRST_COUNTER_ADDR + 8'(COUNTERS)) begin
            read_value = counter[counter_index];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_rdata <= '0;
        end else begin
            rb_rdata <= (rb_valid && !rb_write) ? read_value : 32'd0;
        end
    end

endmodule
