// Core-side request executor

module jte_register_bus (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             request,
    input  logic [15:0]      request_address,
    input  logic             request_write,
    input  logic [31:0]      request_data,
    input  logic [15:0]      request_dropped,
    output logic             acknowledge,
    output logic             core_ready,
    output logic [63:0]      reply_data,
    output logic [3:0]       reply_status,
    output logic             reply_clear_dropped,

    output logic             regs_valid,
    output logic             regs_write,
    output logic [7:0]       regs_address,
    output logic [31:0]      regs_wdata,
    output logic [15:0]      regs_dropped,
    input  logic [31:0]      regs_rdata,

    output logic             mask_request,
    output logic             mask_write,
    output logic [7:0]       mask_address,
    output logic [31:0]      mask_wdata,
    input  logic             mask_done,
    input  logic [31:0]      mask_rdata,

    output logic             capture_request,
    output logic             capture_buffer,
    output logic [7:0]       capture_address,
    input  logic             capture_done,
    input  logic [63:0]      capture_rdata,

    output logic [3:0]       lane_valid,
    output logic             lane_write,
    output logic [9:0]       lane_address,
    output logic [31:0]      lane_wdata,
    input  logic [3:0]       reg_rvalid,
    input  logic [3:0][31:0] reg_rdata
);

    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
    localparam logic [3:0] STATUS_NO_ANSWER = 4'd4;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        ISSUE,
        WAIT,
        DONE
    } state_t;

    typedef enum logic [2:0] {
        TARGET_TOP,
        TARGET_MASK,
        TARGET_CAPTURE,
        TARGET_LANE,
        TARGET_BAD
    } target_t;

    state_t          state;
    target_t         target;
    logic            request_sync;
    logic [1:0]      ready_count;

    logic [15:0]     take_address;
    logic            take_write;
    logic [31:0]     take_data;
    logic [1:0]      take_lane;

    logic            top_pending;
    logic [7:0]      timer;
    logic [3:0]      owed;
    logic            issued;
    logic            issue_lane;
    logic [3:0]      rvalid_port;
    logic [31:0]     rdata_port;

    logic            finish;
    logic [63:0]     finish_data;
    logic [3:0]      finish_status;

    // synchronize the ring request
    jte_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Accept requests only after the synchronized request has been seen low for three cycles
    // after reset, because the synchronizer itself reads low while its stages refill.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= '0;
            core_ready <= 1'b0;
        end else if (!core_ready) begin
            if (request_sync) begin
                ready_count <= '0;
            end else begin
                ready_count <= ready_count + 2'd1;
                if (ready_count == 2'd2) begin
                    core_ready <= 1'b1;
                end
            end
        end
    end

    // copy the request when taken
    always_ff @(posedge clk) begin
        if (state == IDLE && core_ready && request_sync && !acknowledge) begin
            take_address <= request_address;
            take_write <= request_write;
            take_data <= request_data;
            regs_dropped <= request_dropped;
        end
    end

    assign take_lane = take_address[11:10];

    // register the lane answers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rvalid_port <= '0;
        end else begin
            rvalid_port <= reg_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        rdata_port <= reg_rdata[take_lane];
    end

    // decide when the access is complete
    always_comb begin
        finish = 1'b0;
        finish_data = '0;
        finish_status = STATUS_OK;

        if (state == ISSUE) begin
            if (target == TARGET_BAD || (target == TARGET_CAPTURE && take_write)) begin
                finish = 1'b1;
                finish_status = STATUS_BAD_ADDRESS;
            end
        end else if (state == WAIT) begin
            case (target)
                TARGET_TOP: begin
                    finish = ~top_pending;
                    finish_data = {32'd0, regs_rdata};
                end

                TARGET_MASK: begin
                    finish = mask_done;
                    finish_data = take_write ? 64'd0 : {32'd0, mask_rdata};
                end

                TARGET_CAPTURE: begin
                    finish = capture_done;
                    finish_data = capture_rdata;
                end

                TARGET_LANE: begin
                    // A reply counts only once this access has been issued, and the lane is
                    // never issued an access while it still owes the reply of a timed-out one.
                    finish = (issued & rvalid_port[take_lane]) | (timer == 8'hFF);
                    finish_data = {32'd0, rdata_port};
                    if (!(issued & rvalid_port[take_lane])) begin
                        finish_data = '0;
                        finish_status = STATUS_NO_ANSWER;
                    end
                end

                default: ;
            endcase
        end
    end

    // load the reply registers
    always_ff @(posedge clk) begin
        if (finish) begin
            reply_data <= finish_data;
            reply_status <= finish_status;
            reply_clear_dropped <= target == TARGET_TOP && take_write && take_address[7:0] == 8'h40;
        end
    end

    // sequence the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            target <= TARGET_BAD;
            acknowledge <= 1'b0;
            top_pending <= 1'b0;
            timer <= '0;
            issued <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (core_ready && request_sync && !acknowledge) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    issued <= 1'b0;
                    if (take_address[15:10] == 6'd0) begin
                        case (take_address[9:8])
                            2'd0: target <= TARGET_TOP;
                            2'd1: target <= TARGET_MASK;
                            default: target <= TARGET_CAPTURE;
                        endcase
                    end else if (take_address[15:12] == 4'h1) begin
                        target <= TARGET_LANE;
                    end else begin
                        target <= TARGET_BAD;
                    end
                    state <= ISSUE;
                end

                ISSUE: begin
                    top_pending <= 1'b1;
                    timer <= '0;
                    issued <= issue_lane;
                    if (finish) begin
                        state <= DONE;
                    end else begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    top_pending <= 1'b0;
                    timer <= timer + 8'd1;
                    if (issue_lane) begin
                        issued <= 1'b1;
                    end
                    if (finish) begin
                        state <= DONE;
                    end
                end

                DONE: begin
                    if (!request_sync) begin
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase

            // A ring reset drops the request in mid-access. Raise the acknowledge at once so that the
            // ring side cannot start a new access before this one has ended.
            if (state == DONE) begin
                acknowledge <= request_sync;
            end else if (finish || (state != IDLE && !request_sync)) begin
                acknowledge <= 1'b1;
            end
        end
    end

    // issue top register accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regs_valid <= 1'b0;
            regs_write <= 1'b0;
            regs_address <= '0;
            regs_wdata <= '0;
        end else begin
            regs_valid <= state == ISSUE && target == TARGET_TOP;
            regs_write <= take_write;
            regs_address <= take_address[7:0];
            regs_wdata <= take_data;
        end
    end

    // issue table accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_request <= 1'b0;
            capture_request <= 1'b0;
        end else begin
            if (state == ISSUE && target == TARGET_MASK) begin
                mask_request <= 1'b1;
            end else if (mask_done) begin
                mask_request <= 1'b0;
            end

            if (state == ISSUE && target == TARGET_CAPTURE && !take_write) begin
                capture_request <= 1'b1;
            end else if (capture_done) begin
                capture_request <= 1'b0;
            end
        end
    end

    assign mask_write = take_write;
    assign mask_address = take_address[7:0];
    assign mask_wdata = take_data;
    assign capture_buffer = take_address[8];
    assign capture_address = take_address[7:0];

    // Replies owed by the lanes
    // An access that times out leaves its lane owing a reply. Until that reply has arrived and been
    // dropped, the lane is busy and would ignore a new request, so an access to it waits, without
    // issuing, for the reply or for its own timeout. A reply that arrives while its lane owes one
    // is always the owed one, since nothing was issued to the lane since.
    assign issue_lane = target == TARGET_LANE && !issued && !owed[take_lane]
                        && (state == ISSUE || (state == WAIT && !finish));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (owed[lane] && rvalid_port[lane]) begin
                    owed[lane] <= 1'b0;
                end
            end
            if (state == WAIT && target == TARGET_LANE && finish && issued && !rvalid_port[take_lane]) begin
                owed[take_lane] <= 1'b1;
            end
        end
    end

    // drive the lane register ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= '0;
            lane_write <= 1'b0;
            lane_address <= '0;
            lane_wdata <= '0;
        end else begin
            lane_valid <= issue_lane ? (4'b0001 << take_lane) : 4'b0000;
            if (issue_lane) begin
                lane_write <= take_write;
                lane_address <= take_address[9:0];
                lane_wdata <= take_data;
            end
        end
    end

endmodule
