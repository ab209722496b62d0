// Lane register front end

module jte_lane_regs (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_rvalid,
    output logic [31:0] reg_rdata,

    output logic        rx_rb_valid,
    output logic        measure_rb_valid,
    output logic        stim_rb_valid,
    output logic        rb_write,
    output logic [7:0]  rb_addr,
    output logic [31:0] rb_wdata,
    input  logic [31:0] rx_rb_rdata,
    input  logic [31:0] measure_rb_rdata,
    input  logic [31:0] stim_rb_rdata,

    output logic        table_request,
    output logic        table_wander,
    input  logic        table_done,
    input  logic [31:0] table_rdata
);

    logic        request_valid;
    logic        request_write;
    logic [9:0]  request_addr;
    logic [31:0] request_wdata;

    logic        busy;
    logic        accept;
    logic        hit_rx;
    logic        hit_measure;
    logic        hit_stim;
    logic        hit_table;
    logic        hit_reserved;

    logic        reserved_pending;
    logic        answer_rx;
    logic        answer_measure;
    logic        answer_stim;
    logic        answer_zero;
    logic        answer_valid;
    logic [31:0] answer_data;

    // Register the request port
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else begin
            request_valid <= reg_valid;
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // Decode the lane-local address
    assign accept       = request_valid & ~busy;
    assign hit_rx       = request_addr[9:5] == 5'b00000;
    assign hit_measure  = (request_addr[9:7] == 3'b000) & (request_addr[6:5] != 2'b00);
    assign hit_stim     = request_addr[9:7] == 3'b001;
    assign hit_table    = (request_addr[9:8] == 2'b01) | (request_addr[9:8] == 2'b10);
    assign hit_reserved = request_addr[9:8] == 2'b11;

    // Drive the internal bus
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rx_rb_valid      <= 1'b0;
            measure_rb_valid <= 1'b0;
            stim_rb_valid    <= 1'b0;
            reserved_pending <= 1'b0;
            rb_write         <= 1'b0;
            rb_addr          <= '0;
            rb_wdata         <= '0;
        end else begin
            rx_rb_valid      <= accept & hit_rx;
            measure_rb_valid <= accept & hit_measure;
            stim_rb_valid    <= accept & hit_stim;
            reserved_pending <= accept & hit_reserved;
            if (accept) begin
                rb_write <= request_write;
                rb_addr  <= request_addr[7:0];
                rb_wdata <= request_wdata;
            end
        end
    end

    // Hold the table request until the stimulus unit is done
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_request <= 1'b0;
            table_wander  <= 1'b0;
        end else if (accept & hit_table) begin
            table_request <= 1'b1;
            table_wander  <= request_addr[9];
        end else if (table_done) begin
            table_request <= 1'b0;
        end
    end

    // Note which unit answers next
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            answer_rx      <= 1'b0;
            answer_measure <= 1'b0;
            answer_stim    <= 1'b0;
            answer_zero    <= 1'b0;
        end else begin
            answer_rx      <= rx_rb_valid;
            answer_measure <= measure_rb_valid;
            answer_stim    <= stim_rb_valid;
            answer_zero    <= reserved_pending;
        end
    end

    // Select the answer
    assign answer_valid = answer_rx | answer_measure | answer_stim | answer_zero | table_done;

    always_comb begin
        answer_data = '0;
        if (answer_rx) begin
            answer_data = rx_rb_rdata;
        end
        if (answer_measure) begin
            answer_data = measure_rb_rdata;
        end
        if (answer_stim) begin
            answer_data = stim_rb_rdata;
        end
        if (table_done) begin
            answer_data = table_rdata;
        end
    end

    // Register the response port
    // A table write returns whatever word the SRAM capture holds, so the data of every write is
    // forced to zero here.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_rvalid <= 1'b0;
            reg_rdata  <= '0;
        end else begin
            reg_rvalid <= answer_valid;
            reg_rdata  <= rb_write ? 32'd0 : answer_data;
        end
    end

    // Track the request in flight
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
        end else if (accept) begin
            busy <= 1'b1;
        end else if (answer_valid) begin
            busy <= 1'b0;
        end
    end

endmodule
