// Register-ring node

module jte_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,
    output logic        request,
    output logic [15:0] request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    output logic [15:0] request_dropped,
    input  logic        acknowledge,
    input  logic        core_ready,
    input  logic [63:0] reply_data,
    input  logic [3:0]  reply_status,
    input  logic        reply_clear_dropped
);

    localparam logic [5:0] NODE = 6'h21;
    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_IN_RESET = 4'd1;
    localparam logic [3:0] STATUS_BUSY = 4'd3;

    typedef enum logic [2:0] {
        SETTLE,
        IDLE,
        RECEIVE,
        WAIT_ACK_LOW,
        WAIT_ACK,
        SEND
    } service_t;

    service_t    service;
    logic [2:0]  settle_count;
    logic [6:0]  late_count;

    logic        line_valid;
    logic        discard;
    logic        in_valid;
    logic [15:0] in_data;
    logic        word_valid;
    logic [2:0]  position;
    logic [2:0]  packet_length;
    logic        local_packet;
    logic        served_packet;
    logic        dropped_packet;

    logic        header;
    logic [2:0]  header_length;
    logic        header_local;
    logic        word_local;
    logic        word_served;
    logic        word_dropped;
    logic        node_idle;
    logic [2:0]  word_length;
    logic        last_word;
    logic        pass_in;

    logic [4:1]  pass_valid;
    logic [15:0] pass_data [4:1];
    logic        pipe_empty;

    logic        acknowledge_sync;
    logic        core_ready_sync;
    logic        core_reset_seen;

    logic [3:0]  service_tag;
    logic        service_write;
    logic [3:0]  service_status;
    logic [63:0] service_data;

    logic [3:0]  arrive_tag;
    logic        arrive_write;
    logic        busy_valid;
    logic [3:0]  busy_tag;
    logic        busy_write;
    logic [15:0] dropped;
    logic        drop_event;

    logic        send_active;
    logic [1:0]  send_index;
    logic        send_zero;
    logic        start_service;
    logic        start_busy;
    logic [15:0] send_word;

    // synchronize the core flags
    jte_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    jte_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_core_ready (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    // register the ring input
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
            in_data <= '0;
        end else begin
            in_valid <= ring_in_valid;
            in_data <= ring_in_data;
        end
    end

    // Sample ring_in_valid also in reset, so that after the release the node knows whether a
    // packet began while it was held. Such a packet is discarded up to the next gap.
    always_ff @(posedge ring_clk) begin
        line_valid <= ring_in_valid;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            discard <= 1'b1;
        end else begin
            discard <= discard & line_valid & ring_in_valid;
        end
    end

    assign word_valid = in_valid & ~discard;

    // decode the packet framing
    always_comb begin
        case (in_data[15:14])
            2'd0: header_length = 3'd2;
            2'd1: header_length = 3'd6;
            2'd2: header_length = 3'd5;
            default: header_length = 3'd1;
        endcase
    end

    assign header = word_valid & (position == 3'd0);
    assign header_local = ~in_data[15] & (in_data[13:8] == NODE);
    assign word_local = header ? header_local : local_packet;
    assign word_length = header ? header_length : packet_length;
    assign last_word = word_valid & (position + 3'd1 == word_length);
    assign pass_in = word_valid & ~word_local;

    // class a request at its header
    assign node_idle = (service == IDLE) & ~send_active & ~busy_valid;
    assign word_served = header ? node_idle : served_packet;
    assign word_dropped = header ? busy_valid : dropped_packet;

    // track the word position
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            position <= '0;
            packet_length <= '0;
            local_packet <= 1'b0;
            served_packet <= 1'b0;
            dropped_packet <= 1'b0;
        end else if (!word_valid || last_word) begin
            position <= '0;
        end else begin
            position <= position + 3'd1;
            if (header) begin
                packet_length <= header_length;
                local_packet <= header_local;
                served_packet <= node_idle;
                dropped_packet <= busy_valid;
            end
        end
    end

    // shift the pass stages
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pass_valid <= '0;
        end else begin
            pass_valid <= {pass_valid[3:1], pass_in};
        end
    end

    always_ff @(posedge ring_clk) begin
        pass_data[1] <= in_data;
        pass_data[2] <= pass_data[1];
        pass_data[3] <= pass_data[2];
        pass_data[4] <= pass_data[3];
    end

    assign pipe_empty = ~pass_in & ~|pass_valid & ~ring_out_valid;

    // capture the served request
    always_ff @(posedge ring_clk) begin
        if (word_valid && word_local && word_served) begin
            case (position)
                3'd0: request_write <= in_data[14];
                3'd1: request_address <= in_data;
                3'd2: request_data[15:0] <= in_data;
                3'd3: request_data[31:16] <= in_data;
                default: ;
            endcase
        end

        if (service == RECEIVE && last_word) begin
            request_dropped <= dropped;
        end
    end

    // hold the reply of the served request
    always_ff @(posedge ring_clk) begin
        if (service == WAIT_ACK && acknowledge_sync) begin
            service_data <= reply_data;
        end
    end

    // note a core reset until nothing is in flight
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_reset_seen <= 1'b1;
        end else if (!core_ready_sync) begin
            core_reset_seen <= 1'b1;
        end else if (service == IDLE) begin
            core_reset_seen <= 1'b0;
        end
    end

    // run the service sequence
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            service <= SETTLE;
            settle_count <= '0;
            late_count <= '0;
            request <= 1'b0;
            service_tag <= '0;
            service_write <= 1'b0;
            service_status <= STATUS_OK;
        end else begin
            case (service)
                // Wait 8 cycles after a ring reset so that a core still finishing an access has
                // seen the request fall and raised its acknowledge before a new request can start.
                SETTLE: begin
                    settle_count <= settle_count + 3'd1;
                    if (settle_count == 3'd7) begin
                        service <= IDLE;
                    end
                end

                IDLE: begin
                    if (header && header_local && node_idle) begin
                        service <= RECEIVE;
                        service_tag <= in_data[7:4];
                        service_write <= in_data[14];
                    end
                end

                RECEIVE: begin
                    if (!word_valid) begin
                        service <= IDLE;
                    end else if (last_word) begin
                        if (core_reset_seen || !core_ready_sync) begin
                            service_status <= STATUS_IN_RESET;
                            service <= SEND;
                        end else begin
                            service <= WAIT_ACK_LOW;
                        end
                    end
                end

                WAIT_ACK_LOW: begin
                    if (core_reset_seen) begin
                        service_status <= STATUS_IN_RESET;
                        service <= SEND;
                    end else if (!acknowledge_sync) begin
                        request <= 1'b1;
                        late_count <= '0;
                        service <= WAIT_ACK;
                    end
                end

                // Keep the request up after a core reset. A core that saw it low before its rise
                // takes it and answers once its access ends, at most a lane timeout of 258 core
                // cycles later; a core that did not will never take it. Only when that time has
                // passed is the request withdrawn and the reply marked in reset.
                WAIT_ACK: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        service_status <= reply_status;
                        service <= SEND;
                    end else if (core_reset_seen) begin
                        late_count <= late_count + 7'd1;
                        if (late_count == 7'd127) begin
                            request <= 1'b0;
                            service_status <= STATUS_IN_RESET;
                            service <= SEND;
                        end
                    end
                end

                SEND: begin
                    if (start_service) begin
                        service <= IDLE;
                    end
                end

                default: service <= IDLE;
            endcase
        end
    end

    // hold one busy reply and count the rest
    assign drop_event = last_word & word_local & word_dropped;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            arrive_tag <= '0;
            arrive_write <= 1'b0;
            busy_valid <= 1'b0;
            busy_tag <= '0;
            busy_write <= 1'b0;
        end else begin
            if (header && header_local) begin
                arrive_tag <= in_data[7:4];
                arrive_write <= in_data[14];
            end

            if (last_word && word_local && !word_served && !word_dropped) begin
                busy_valid <= 1'b1;
                busy_tag <= arrive_tag;
                busy_write <= arrive_write;
            end else if (start_busy) begin
                busy_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            dropped <= '0;
        end else if (service == WAIT_ACK && acknowledge_sync && reply_clear_dropped) begin
            dropped <= {15'd0, drop_event};
        end else if (drop_event && dropped != '1) begin
            dropped <= dropped + 16'd1;
        end
    end

    // start a reply only into an empty pipeline
    assign start_service = ~send_active & (service == SEND) & pipe_empty;
    assign start_busy = ~send_active & (service == IDLE) & busy_valid & pipe_empty;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            send_active <= 1'b0;
            send_index <= '0;
            send_zero <= 1'b0;
        end else if (start_service) begin
            send_active <= ~service_write;
            send_index <= '0;
            send_zero <= service_status != STATUS_OK;
        end else if (start_busy) begin
            send_active <= ~busy_write;
            send_index <= '0;
            send_zero <= 1'b1;
        end else if (send_active) begin
            send_index <= send_index + 2'd1;
            if (send_index == 2'd3) begin
                send_active <= 1'b0;
            end
        end
    end

    assign send_word = send_zero ? 16'd0 : service_data[16 * send_index +: 16];

    // drive the output stage
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else if (start_service) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {1'b1, service_write, NODE, service_tag, service_status};
        end else if (start_busy) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {1'b1, busy_write, NODE, busy_tag, STATUS_BUSY};
        end else if (send_active) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= send_word;
        end else begin
            ring_out_valid <= pass_valid[4];
            ring_out_data <= pass_valid[4] ? pass_data[4] : 16'd0;
        end
    end

endmodule
