// Lane stimulus

module jte_lane_stim (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    output logic [15:0] map_cn,
    output logic        map_valid,
    input  logic        map_credit,
    input  logic        map_fp,

    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [7:0]  rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata,

    input  logic        table_request,
    input  logic        table_wander,
    output logic        table_done,
    output logic [31:0] table_rdata
);

    localparam logic [7:0] ADDRESS_CONTROL   = 8'h80;
    localparam logic [7:0] ADDRESS_NOMINAL   = 8'h81;
    localparam logic [7:0] ADDRESS_INCREMENT = 8'h82;
    localparam logic [7:0] ADDRESS_AMPLITUDE = 8'h83;
    localparam logic [7:0] ADDRESS_STEP      = 8'h84;
    localparam logic [7:0] ADDRESS_STATUS    = 8'h85;
    localparam logic [7:0] ADDRESS_LAST_CN   = 8'h86;
    localparam logic [7:0] ADDRESS_MISSED    = 8'h87;
    localparam logic [7:0] ADDRESS_FRAMES    = 8'h88;

    logic        frame_pulse;
    logic        credit_pulse;

    logic        enable;
    logic        wander_enable;
    logic [31:0] nominal;
    logic [31:0] increment;
    logic [15:0] amplitude;
    logic [23:0] wander_step;
    logic        restart;
    logic [31:0] missed_frames;
    logic [31:0] frames;

    logic        register_write;
    logic        register_read;

    logic [2:0]  credits;
    logic        waiting;
    logic [15:0] waiting_cn;
    logic        send;

    logic        gated_clk;
    logic        gate_open;
    logic        running;
    logic        step_read;
    logic        step_load;
    logic        step_multiply;
    logic [3:0]  multiply_count;
    logic        step_round;
    logic        step_sum;
    logic        step_stage1;
    logic        step_stage2;
    logic        step_stage3;
    logic        step_finish;
    logic        start;
    logic [7:0]  step_sine_address;
    logic [7:0]  step_wander_address;
    logic        negative;
    logic        wander_used;
    logic [33:0] target;
    logic [15:0] cn;

    logic        table_issued;
    logic        table_second;
    logic        table_go;
    logic        sine_step_read;
    logic        wander_step_read;
    logic        sine_enable;
    logic        sine_write;
    logic [7:0]  sine_address;
    logic [15:0] sine_rdata;
    logic [15:0] sine_capture;
    logic        wander_enable_sram;
    logic        wander_write;
    logic [7:0]  wander_address;
    logic [31:0] wander_rdata;
    logic [31:0] wander_capture;

    // Register the map input ports
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_pulse  <= 1'b0;
            credit_pulse <= 1'b0;
        end else begin
            frame_pulse  <= map_fp;
            credit_pulse <= map_credit;
        end
    end

    // Start a frame step only with the previous Cn sent
    assign start = frame_pulse & enable & ~running & ~waiting;

    // Write settings
    assign register_write = rb_valid & rb_write;
    assign register_read  = rb_valid & ~rb_write;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable        <= 1'b0;
            wander_enable <= 1'b0;
            nominal       <= '0;
            increment     <= '0;
            amplitude     <= '0;
            wander_step   <= 24'd1;
        end else if (register_write) begin
            case (rb_addr)
                ADDRESS_CONTROL: begin
                    enable        <= rb_wdata[0];
                    wander_enable <= rb_wdata[1];
                end
                ADDRESS_NOMINAL: begin
                    nominal <= rb_wdata;
                end
                ADDRESS_INCREMENT: begin
                    increment <= rb_wdata;
                end
                ADDRESS_AMPLITUDE: begin
                    amplitude <= rb_wdata[15:0];
                end
                ADDRESS_STEP: begin
                    wander_step <= rb_wdata[23:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Arm a restart when enable rises
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            restart <= 1'b0;
        end else if (register_write & (rb_addr == ADDRESS_CONTROL) & rb_wdata[0] & ~enable) begin
            restart <= 1'b1;
        end else if (start) begin
            restart <= 1'b0;
        end
    end

    // Count started and missed frames
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            missed_frames <= '0;
            frames        <= '0;
        end else begin
            if (register_write & (rb_addr == ADDRESS_MISSED)) begin
                missed_frames <= '0;
            end else if (frame_pulse & enable & (running | waiting) & (missed_frames != 32'hFFFFFFFF)) begin
                missed_frames <= missed_frames + 32'd1;
            end
            if (register_write & (rb_addr == ADDRESS_FRAMES)) begin
                frames <= '0;
            end else if (start & (frames != 32'hFFFFFFFF)) begin
                frames <= frames + 32'd1;
            end
        end
    end

    // Read registers
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rb_rdata <= '0;
        end else if (register_read) begin
            case (rb_addr)
                ADDRESS_CONTROL: rb_rdata <= {30'd0, wander_enable, enable};
                ADDRESS_NOMINAL: rb_rdata <= nominal;
                ADDRESS_INCREMENT: rb_rdata <= increment;
                ADDRESS_AMPLITUDE: rb_rdata <= {16'd0, amplitude};
                ADDRESS_STEP: rb_rdata <= {8'd0, wander_step};
                ADDRESS_STATUS: rb_rdata <= {27'd0, running, waiting, credits};
                ADDRESS_LAST_CN: rb_rdata <= {16'd0, map_cn};
                ADDRESS_MISSED: rb_rdata <= missed_frames;
                ADDRESS_FRAMES: rb_rdata <= frames;
                default: rb_rdata <= '0;
            endcase
        end else begin
            rb_rdata <= '0;
        end
    end

    // Hold the finished Cn until a credit is free
    assign send = waiting & (credits != 3'd0);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            waiting    <= 1'b0;
            waiting_cn <= '0;
        end else if (step_finish) begin
            waiting    <= 1'b1;
            waiting_cn <= cn;
        end else if (send) begin
            waiting <= 1'b0;
        end
    end

    // Count credits
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            credits <= 3'd4;
        end else if (credit_pulse & ~send & (credits != 3'd4)) begin
            credits <= credits + 3'd1;
        end else if (send & ~credit_pulse) begin
            credits <= credits - 3'd1;
        end
    end

    // Register the map output ports
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            map_valid <= 1'b0;
            map_cn    <= '0;
        end else begin
            map_valid <= send;
            if (send) begin
                map_cn <= waiting_cn;
            end
        end
    end

    // Gate the frame-step datapath
    // The waiting Cn sits on the free clock, but the gate is still held open until it is sent, so
    // that the gate never closes with a Cn in the output path.
    assign gate_open = enable | running | waiting;

    jte_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (gate_open),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // Sequence the frame step
    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            running        <= 1'b0;
            step_read      <= 1'b0;
            step_load      <= 1'b0;
            step_multiply  <= 1'b0;
            multiply_count <= '0;
            step_round     <= 1'b0;
            step_sum       <= 1'b0;
            step_stage1    <= 1'b0;
            step_stage2    <= 1'b0;
            step_stage3    <= 1'b0;
            step_finish    <= 1'b0;
        end else begin
            running        <= start | (running & ~step_finish);
            step_read      <= start;
            step_load      <= step_read;
            step_multiply  <= step_load | (step_multiply & (multiply_count != 4'd15));
            multiply_count <= step_multiply ? multiply_count + 4'd1 : 4'd0;
            step_round     <= step_multiply & (multiply_count == 4'd15);
            step_sum       <= step_round;
            step_stage1    <= step_sum;
            step_stage2    <= step_stage1;
            step_stage3    <= step_stage2;
            step_finish    <= step_stage3;
        end
    end

    jte_stim_nco u_nco (
        .clk            (gated_clk),
        .rst_n          (core_rst_n),
        .start          (start),
        .restart        (restart),
        .increment      (increment),
        .wander_step    (wander_step),
        .wander_enable  (wander_enable),
        .sine_address   (step_sine_address),
        .wander_address (step_wander_address),
        .negative       (negative),
        .wander_used    (wander_used)
    );

    jte_stim_scale u_scale (
        .clk          (gated_clk),
        .rst_n        (core_rst_n),
        .load         (step_load),
        .multiply     (step_multiply),
        .round        (step_round),
        .sum          (step_sum),
        .amplitude    (amplitude),
        .sine_entry   (sine_capture),
        .negative     (negative),
        .nominal      (nominal),
        .wander_entry (wander_capture),
        .wander_used  (wander_used),
        .target       (target)
    );

    jte_stim_mash u_mash (
        .clk    (gated_clk),
        .rst_n  (core_rst_n),
        .clear  (start & restart),
        .stage1 (step_stage1),
        .stage2 (step_stage2),
        .stage3 (step_stage3),
        .finish (step_finish),
        .target (target),
        .cn     (cn)
    );

    // Give the frame step the SRAM cycle it needs
    assign sine_step_read   = start;
    assign wander_step_read = start & wander_enable;
    assign table_go         = table_request & ~table_issued & ~(table_wander ? wander_step_read : sine_step_read);

    // Track the table access
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_issued <= 1'b0;
            table_second <= 1'b0;
            table_done   <= 1'b0;
        end else begin
            table_second <= table_go;
            table_done   <= table_second;
            if (table_go) begin
                table_issued <= 1'b1;
            end else if (table_done) begin
                table_issued <= 1'b0;
            end
        end
    end

    assign table_rdata = table_wander ? wander_capture : {16'd0, sine_capture};

    // Drive the sine table
    assign sine_enable  = sine_step_read | (table_go & ~table_wander);
    assign sine_write   = ~sine_step_read & rb_write;
    assign sine_address = sine_step_read ? step_sine_address : rb_addr;

    jte_sram_1p_256x16 u_sine (
        .clk    (core_clk),
        .enable (sine_enable),
        .write  (sine_write),
        .addr   (sine_address),
        .wdata  (rb_wdata[15:0]),
        .rdata  (sine_rdata)
    );

    // Drive the wander table
    assign wander_enable_sram = wander_step_read | (table_go & table_wander);
    assign wander_write       = ~wander_step_read & rb_write;
    assign wander_address     = wander_step_read ? step_wander_address : rb_addr;

    jte_sram_1p_256x32 u_wander (
        .clk    (core_clk),
        .enable (wander_enable_sram),
        .write  (wander_write),
        .addr   (wander_address),
        .wdata  (rb_wdata),
        .rdata  (wander_rdata)
    );

    // Capture read data at the SRAM outputs
    // The capture runs every cycle, so no enable sits between macro and flop. Each reader uses the
    // captured word in the cycle after the SRAM returns it, before a following read replaces it.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sine_capture   <= '0;
            wander_capture <= '0;
        end else begin
            sine_capture   <= sine_rdata;
            wander_capture <= wander_rdata;
        end
    end

endmodule
