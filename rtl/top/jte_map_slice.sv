// Mapper slice

module jte_map_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lane_map_valid,
    input  logic [15:0] lane_map_cn,
    output logic        lane_map_credit,
    output logic        lane_map_fp,
    output logic        map_valid,
    output logic [15:0] map_cn,
    input  logic        map_ready,
    input  logic        map_fp
);

    logic        input_valid;
    logic [15:0] input_cn;
    logic [15:0] entry [3];
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [1:0]  stored;
    logic        accept;
    logic        head_load;
    logic        from_buffer;
    logic        to_buffer;

    // register the lane side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_cn <= '0;
        end else begin
            input_valid <= lane_map_valid;
            input_cn <= lane_map_cn;
        end
    end

    // steer each Cn to the head or the buffer
    assign accept = map_valid & map_ready;
    assign head_load = accept | ~map_valid;
    assign from_buffer = head_load & (stored != 2'd0);
    assign to_buffer = input_valid & ~(head_load & (stored == 2'd0));

    // load the head register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            map_cn <= '0;
        end else if (head_load) begin
            if (from_buffer) begin
                map_valid <= 1'b1;
                map_cn <= entry[read_pointer];
            end else begin
                map_valid <= input_valid;
                map_cn <= input_cn;
            end
        end
    end

    // write the three buffer entries behind the head
    always_ff @(posedge clk) begin
        if (to_buffer) begin
            entry[write_pointer] <= input_cn;
        end
    end

    // advance the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            stored <= '0;
        end else begin
            if (from_buffer) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end

            if (to_buffer) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end

            stored <= stored + {1'b0, to_buffer} - {1'b0, from_buffer};
        end
    end

    // return credits and pass the frame pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_map_credit <= 1'b0;
            lane_map_fp <= 1'b0;
        end else begin
            lane_map_credit <= accept;
            lane_map_fp <= map_fp;
        end
    end

endmodule
