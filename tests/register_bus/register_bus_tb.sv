// Register bus late lane replies

`timescale 1ns / 1ps

module register_bus_tb;

    localparam real PERIOD_NS = 7.272;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int NORMAL_LATENCY = 4;
    localparam int LATE_LATENCY = 300;
    localparam int SILENT_LATENCY = 600;
    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_NO_ANSWER = 4'd4;
    localparam logic [9:0] FIRST_REGISTER = 10'h084;
    localparam logic [9:0] SECOND_REGISTER = 10'h085;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;
    int errors = 0;

    logic        request = 1'b0;
    logic [15:0] request_address = '0;
    logic        request_write = 1'b0;
    logic [31:0] request_data = '0;
    wire         acknowledge;
    wire         core_ready;
    wire  [63:0] reply_data;
    wire  [3:0]  reply_status;
    wire         reply_clear_dropped;

    wire         regs_valid;
    wire         regs_write;
    wire  [7:0]  regs_address;
    wire  [31:0] regs_wdata;
    wire  [15:0] regs_dropped;
    wire         mask_request;
    wire         mask_write;
    wire  [7:0]  mask_address;
    wire  [31:0] mask_wdata;
    wire         capture_request;
    wire         capture_buffer;
    wire  [7:0]  capture_address;

    wire  [3:0]       lane_valid;
    wire              lane_write;
    wire  [9:0]       lane_address;
    wire  [31:0]      lane_wdata;
    logic [3:0]       reg_rvalid = '0;
    logic [3:0][31:0] reg_rdata = '0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    jte_register_bus dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .request             (request),
        .request_address     (request_address),
        .request_write       (request_write),
        .request_data        (request_data),
        .request_dropped     (16'd0),
        .acknowledge         (acknowledge),
        .core_ready          (core_ready),
        .reply_data          (reply_data),
        .reply_status        (reply_status),
        .reply_clear_dropped (reply_clear_dropped),
        .regs_valid          (regs_valid),
        .regs_write          (regs_write),
        .regs_address        (regs_address),
        .regs_wdata          (regs_wdata),
        .regs_dropped        (regs_dropped),
        .regs_rdata          (32'd0),
        .mask_request        (mask_request),
        .mask_write          (mask_write),
        .mask_address        (mask_address),
        .mask_wdata          (mask_wdata),
        .mask_done           (1'b0),
        .mask_rdata          (32'd0),
        .capture_request     (capture_request),
        .capture_buffer      (capture_buffer),
        .capture_address     (capture_address),
        .capture_done        (1'b0),
        .capture_rdata       (64'd0),
        .lane_valid          (lane_valid),
        .lane_write          (lane_write),
        .lane_address        (lane_address),
        .lane_wdata          (lane_wdata),
        .reg_rvalid          (reg_rvalid),
        .reg_rdata           (reg_rdata)
    );

    task automatic fail(string message);
        errors++;
        $display("register_bus: ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Lane model
    // Each lane answers a request after latency[lane] cycles (reg_valid in cycle t, reg_rvalid in
    // cycle t + latency). Like jte_lane_regs, a lane is busy from the cycle after its reg_valid up
    // to the cycle before its reg_rvalid, and it drops a reg_valid that arrives while busy.
    int          latency [4] = '{NORMAL_LATENCY, NORMAL_LATENCY, NORMAL_LATENCY, NORMAL_LATENCY};
    bit          busy [4];
    longint      due [4];
    logic [31:0] answer [4];
    logic [31:0] registers [4][1024];
    int          accepted [4];
    int          replies [4];
    longint      reply_cycle [4];

    function automatic logic [31:0] initial_word(int lane, int address);
        return {4'hA, 2'(lane), 16'h5A5A, 10'(address)};
    endfunction

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int address = 0; address < 1024; address++) begin
                registers[lane][address] = initial_word(lane, address);
            end
        end
    end

    always @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            reg_rvalid[lane] <= 1'b0;

            // answer the request due at this edge
            if (busy[lane] && cycle + 1 == due[lane]) begin
                reg_rvalid[lane] <= 1'b1;
                reg_rdata[lane] <= answer[lane];
                busy[lane] = 1'b0;
                replies[lane]++;
                reply_cycle[lane] = cycle + 1;
            end

            // take a request, or drop it while busy
            if (rst_n && lane_valid[lane]) begin
                lane_idle: assert (!busy[lane])
                else begin
                    fail($sformatf("reg_valid to lane %0d while it owes a reply", lane));
                end
                if (!busy[lane]) begin
                    busy[lane] = 1'b1;
                    due[lane] = cycle + latency[lane];
                    answer[lane] = lane_write ? 32'd0 : registers[lane][lane_address];
                    if (lane_write) begin
                        registers[lane][lane_address] = lane_wdata;
                    end
                    accepted[lane]++;
                end
            end
        end

        if (rst_n) begin
            lane_valid_onehot: assert ((lane_valid & (lane_valid - 4'd1)) == 4'd0)
            else begin
                fail($sformatf("reg_valid to several lanes at once (%b)", lane_valid));
            end
        end
    end

    // Ring side driver
    // The driver samples and drives on the falling edge, so that every simulator sees the same
    // cycle. The request rises in the first cycle with the acknowledge low, which is the earliest
    // that the handshake allows, and the request data is loaded a cycle or more before.
    longint request_cycle;
    longint acknowledge_cycle;

    function automatic logic [15:0] lane_ring_address(int lane, logic [9:0] address);
        return 16'h1000 + 16'(lane) * 16'h0400 + 16'(address);
    endfunction

    task automatic send(int lane, logic [9:0] address, bit write, logic [31:0] data);
        request_address = lane_ring_address(lane, address);
        request_write = write;
        request_data = data;
        do begin
            @(negedge clk);
        end while (acknowledge);
        request = 1'b1;
        request_cycle = cycle;
    endtask

    task automatic receive(output logic [3:0] status, output logic [63:0] data, output longint cycles);
        do begin
            @(negedge clk);
        end while (!acknowledge);
        status = reply_status;
        data = reply_data;
        acknowledge_cycle = cycle;
        cycles = acknowledge_cycle - request_cycle;
        request = 1'b0;
    endtask

    task automatic expect_reply(string what, logic [3:0] status, logic [63:0] data, output longint cycles);
        logic [3:0] got_status;
        logic [63:0] got_data;
        receive(got_status, got_data, cycles);
        if (got_status !== status || got_data !== data) begin
            fail($sformatf("%s: status %0d data %h, expected status %0d data %h", what, got_status, got_data,
                           status, data));
        end else begin
            $display("register_bus: %s: status %0d data %h, %0d cycles from request to acknowledge", what,
                     got_status, got_data, cycles);
        end
    endtask

    task automatic read_lane(string what, int lane, logic [9:0] address, logic [3:0] status, output longint cycles);
        logic [63:0] data;
        data = status == STATUS_OK ? 64'(registers[lane][address]) : 64'd0;
        send(lane, address, 1'b0, 32'd0);
        expect_reply(what, status, data, cycles);
    endtask

    task automatic wait_idle(int lane);
        while (busy[lane]) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
    endtask

    task automatic expect_equal(string what, longint got, longint expected);
        if (got != expected) begin
            fail($sformatf("%s: %0d, expected %0d", what, got, expected));
        end
    endtask

    // Cases
    longint reference [4];
    longint cycles;
    longint timeout_cycles;
    longint late_cycle;
    int accepted_before;

    initial begin
        $display("register_bus: reset");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (core_ready);
        $display("register_bus: core ready at cycle %0d", cycle);

        // measure each lane with nothing owed
        for (int lane = 0; lane < 4; lane++) begin
            read_lane($sformatf("lane %0d read, nothing owed", lane), lane, FIRST_REGISTER, STATUS_OK, reference[lane]);
        end
        send(2, SECOND_REGISTER, 1'b1, 32'h1357_2468);
        expect_reply("lane 2 write", STATUS_OK, 64'd0, cycles);
        expect_equal("lane 2 write latency", cycles, reference[2]);
        expect_equal("lane 2 written word", registers[2][SECOND_REGISTER], 32'h1357_2468);
        read_lane("lane 2 read back", 2, SECOND_REGISTER, STATUS_OK, cycles);

        // (a) late reply while the next access to the lane waits
        $display("register_bus: (a) lane 0 answers access 1 after %0d cycles", LATE_LATENCY);
        latency[0] = LATE_LATENCY;
        read_lane("(a) access 1 to lane 0", 0, FIRST_REGISTER, STATUS_NO_ANSWER, timeout_cycles);
        latency[0] = NORMAL_LATENCY;
        if (!busy[0]) begin
            fail("(a) lane 0 answered access 1 before its timeout, so the case does not hold");
        end
        late_cycle = due[0];
        send(0, SECOND_REGISTER, 1'b0, 32'd0);
        expect_reply("(a) access 2 to lane 0", STATUS_OK, 64'(registers[0][SECOND_REGISTER]), cycles);
        if (late_cycle <= request_cycle || late_cycle >= acknowledge_cycle) begin
            fail($sformatf("(a) the late reply in cycle %0d was outside access 2 (cycles %0d to %0d)", late_cycle,
                           request_cycle, acknowledge_cycle));
        end else begin
            $display("register_bus: (a) late reply in cycle %0d, access 2 from cycle %0d to %0d", late_cycle,
                     request_cycle, acknowledge_cycle);
        end
        expect_equal("(a) lane 0 replies", replies[0], accepted[0]);
        wait_idle(0);

        // (b) lane silent past two timeouts
        $display("register_bus: (b) lane 3 answers access 1 after %0d cycles", SILENT_LATENCY);
        accepted_before = accepted[3];
        latency[3] = SILENT_LATENCY;
        read_lane("(b) access 1 to lane 3", 3, FIRST_REGISTER, STATUS_NO_ANSWER, cycles);
        expect_equal("(b) access 1 timeout", cycles, timeout_cycles);
        latency[3] = NORMAL_LATENCY;
        read_lane("(b) access 2 to lane 3", 3, SECOND_REGISTER, STATUS_NO_ANSWER, cycles);
        expect_equal("(b) access 2 timeout", cycles, timeout_cycles);
        if (!busy[3]) begin
            fail("(b) lane 3 answered before access 2 timed out, so the case does not hold");
        end
        read_lane("(b) access 3 to lane 3", 3, SECOND_REGISTER, STATUS_OK, cycles);
        expect_equal("(b) requests that reached lane 3", accepted[3] - accepted_before, 2);
        wait_idle(3);

        // (c) other lanes while one lane owes a reply
        $display("register_bus: (c) lane 1 answers access 1 after %0d cycles", SILENT_LATENCY);
        latency[1] = SILENT_LATENCY;
        read_lane("(c) access to lane 1", 1, FIRST_REGISTER, STATUS_NO_ANSWER, cycles);
        latency[1] = NORMAL_LATENCY;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != 1) begin
                read_lane($sformatf("(c) lane %0d read while lane 1 owes a reply", lane), lane, FIRST_REGISTER,
                          STATUS_OK, cycles);
                expect_equal($sformatf("(c) lane %0d latency", lane), cycles, reference[lane]);
            end
        end
        if (!busy[1]) begin
            fail("(c) lane 1 answered before the other lanes were read, so the case does not hold");
        end

        // late reply with the executor idle
        wait_idle(1);
        $display("register_bus: lane 1 late reply at cycle %0d with the executor idle", reply_cycle[1]);
        read_lane("lane 1 read after its late reply", 1, SECOND_REGISTER, STATUS_OK, cycles);
        expect_equal("lane 1 latency after its late reply", cycles, reference[1]);

        for (int lane = 0; lane < 4; lane++) begin
            expect_equal($sformatf("lane %0d replies", lane), replies[lane], accepted[lane]);
        end
        repeat (8) @(negedge clk);
        if (errors == 0) begin
            $display("register_bus: PASS");
            $finish;
        end else begin
            $display("register_bus: FAIL, %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("register_bus: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
        $fatal(1);
    end

endmodule
