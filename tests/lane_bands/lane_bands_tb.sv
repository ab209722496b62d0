// Lane band registers

`timescale 1ns / 1ps

module lane_bands_tb #(
    parameter int BANDS = 1
);

    localparam real CORE_PERIOD_NS = 7.272;
    localparam real LANE_PERIOD_NS = 11.95;
    localparam int WATCHDOG_CYCLES = 100000;
    localparam int ANSWER_LIMIT = 64;
    localparam int REGISTER_LATENCY = 4;
    localparam int MAX_BANDS = 4;
    localparam int BAND_WORDS = 16;
    localparam int TAPS = 10;
    localparam int COEFFICIENTS = TAPS * BANDS;
    localparam logic [9:0] BAND_ENABLE = 10'h028;
    localparam logic [9:0] BAND_STATUS = 10'h02B;
    localparam logic [9:0] BAND_BASE = 10'h030;
    localparam int LAST_PP = 12;
    localparam int LAST_MS = 13;

    // Default coefficients, hb0 hb1 hb2 ha1 ha2 lb0 lb1 lb2 la1 la2 per band
    localparam int DEFAULTS [3][TAPS] = '{
        '{30166, -60332, 30166, -60126, 27772, 18416, 36832, 18416, 30213, 10685},
        '{21608, -43216, 21608, -39299, 14366, 18416, 36832, 18416, 30213, 10685},
        '{32498, -64996, 32498, -64994, 32230, 103, 206, 103, -60126, 27772}
    };

    localparam logic [17:0] FULL_RANGE [4] = '{18'h1FFFF, 18'h20000, 18'h3FFFF, 18'h00000};

    logic core_clk = 1'b0;
    logic lane_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic lane_rst_n = 1'b0;
    longint cycle = 0;
    int errors = 0;

    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [9:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_rvalid;
    wire  [31:0] reg_rdata;

    wire         dsk_spare;
    wire         dsk_stopped;
    wire         dsk_framed;
    wire  [11:0] dsk_pos;
    wire  [31:0] dsk_word;
    wire         dsk_word_valid;
    wire         res_valid;
    wire  [1:0]  res_band;
    wire  [23:0] res_pp;
    wire  [31:0] res_ms;
    wire         tie_valid;
    wire  [23:0] tie_sample;
    wire  [15:0] map_cn;
    wire         map_valid;
    wire  [2:0]  scan_out;

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #(LANE_PERIOD_NS / 2.0) lane_clk = ~lane_clk;

    jte_lane #(
        .BANDS (BANDS)
    ) dut (
        .lane_clk       (lane_clk),
        .lane_rst_n     (lane_rst_n),
        .serdes_data    (32'd0),
        .serdes_phase   (7'd0),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rvalid     (reg_rvalid),
        .reg_rdata      (reg_rdata),
        .dsk_bonded     (1'b0),
        .dsk_advance    (1'b0),
        .dsk_spare      (dsk_spare),
        .dsk_stopped    (dsk_stopped),
        .dsk_framed     (dsk_framed),
        .dsk_pos        (dsk_pos),
        .dsk_word       (dsk_word),
        .dsk_word_valid (dsk_word_valid),
        .res_valid      (res_valid),
        .res_band       (res_band),
        .res_pp         (res_pp),
        .res_ms         (res_ms),
        .tie_valid      (tie_valid),
        .tie_sample     (tie_sample),
        .map_cn         (map_cn),
        .map_valid      (map_valid),
        .map_credit     (1'b0),
        .map_fp         (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (3'd0),
        .scan_out       (scan_out)
    );

    task automatic finish_run();
        if (errors == 0) begin
            $display("lane_bands: PASS");
            $finish;
        end else begin
            $display("lane_bands: FAIL, %0d errors", errors);
            $fatal(1);
        end
    endtask

    // Port monitor
    // Both strobes are sampled at the rising edge that takes them, so a reg_valid taken at edge t
    // and a reg_rvalid taken at edge t + 4 are four cycles apart, as in the register bus table.
    int          requests = 0;
    int          answers = 0;
    int          res_strobes = 0;
    bit          owed = 1'b0;
    bit          answered = 1'b0;
    logic [9:0]  owed_address;
    longint      valid_cycle;
    logic [31:0] answer_data;
    int          latency_min = 1 << 30;
    int          latency_max = 0;

    always @(posedge core_clk) begin
        if (reg_rvalid) begin
            if (!owed) begin
                errors++;
                $display("lane_bands: ERROR reg_rvalid at cycle %0d with no request owed, read %08h",
                         cycle, reg_rdata);
            end else begin
                answers++;
                owed = 1'b0;
                answered = 1'b1;
                answer_data = reg_rdata;
                if (int'(cycle - valid_cycle) < latency_min) begin
                    latency_min = int'(cycle - valid_cycle);
                end
                if (int'(cycle - valid_cycle) > latency_max) begin
                    latency_max = int'(cycle - valid_cycle);
                end
                if (cycle - valid_cycle != longint'(REGISTER_LATENCY)) begin
                    errors++;
                    $display("lane_bands: ERROR latency at 0x%03h: %0d cycles, expected %0d", owed_address,
                             cycle - valid_cycle, REGISTER_LATENCY);
                end
            end
        end

        if (reg_valid) begin
            requests++;
            owed = 1'b1;
            answered = 1'b0;
            owed_address = reg_addr;
            valid_cycle = cycle;
        end

        if (res_valid) begin
            res_strobes++;
        end
        cycle <= cycle + 1;
    end

    // Register port driver
    // The driver drives on the falling edge, so the lane takes every request at a clean rising edge.
    int reads = 0;
    int writes = 0;

    task automatic access(bit write, logic [9:0] address, logic [31:0] wdata, output logic [31:0] rdata);
        @(negedge core_clk);
        reg_valid = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = wdata;
        @(negedge core_clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
        reg_wdata = '0;
        for (int waited = 0; !answered; waited++) begin
            if (waited == ANSWER_LIMIT) begin
                errors++;
                $display("lane_bands: ERROR no reg_rvalid within %0d cycles of the %s at 0x%03h", ANSWER_LIMIT,
                         write ? "write" : "read", address);
                finish_run();
            end
            @(negedge core_clk);
        end
        answered = 1'b0;
        rdata = answer_data;
    endtask

    task automatic write_register(logic [9:0] address, logic [31:0] wdata);
        logic [31:0] rdata;
        access(1'b1, address, wdata, rdata);
        writes++;
        if (rdata !== 32'd0) begin
            errors++;
            $display("lane_bands: ERROR write answer at 0x%03h: read %08h, expected 00000000", address, rdata);
        end
    endtask

    task automatic check_register(string what, logic [9:0] address, logic [31:0] expected);
        logic [31:0] rdata;
        access(1'b0, address, 32'd0, rdata);
        reads++;
        if (rdata !== expected) begin
            errors++;
            $display("lane_bands: ERROR %s at 0x%03h: read %08h, expected %08h", what, address, rdata, expected);
        end
    endtask

    task automatic check_unused(string what, logic [9:0] address, logic [31:0] used);
        logic [31:0] rdata;
        access(1'b0, address, 32'd0, rdata);
        reads++;
        if ((rdata & ~used) !== 32'd0) begin
            errors++;
            $display("lane_bands: ERROR %s at 0x%03h: read %08h, expected 0 outside %08h", what, address, rdata,
                     used);
        end
    endtask

    // Expected contents
    logic [17:0] coefficient [COEFFICIENTS];

    function automatic logic [9:0] band_address(int band, int word);
        return BAND_BASE + 10'(BAND_WORDS * band + word);
    endfunction

    function automatic logic [31:0] extend(logic [17:0] value);
        return {{14{value[17]}}, value};
    endfunction

    // Distinct magnitude of coefficient index in pattern, 1 to 131,070
    function automatic logic [17:0] magnitude(int index, int pattern);
        return 18'(1 + (index * 4099 + pattern * 257) % 131070);
    endfunction

    function automatic logic [31:0] band_mask();
        return (32'd1 << BANDS) - 32'd1;
    endfunction

    task automatic check_bands(string what);
        for (int band = 0; band < MAX_BANDS; band++) begin
            for (int word = 0; word < BAND_WORDS; word++) begin
                if (band < BANDS && word < TAPS) begin
                    check_register($sformatf("%s, band %0d coefficient %0d", what, band, word), band_address(band, word),
                                   extend(coefficient[TAPS * band + word]));
                end else if (band < BANDS && word == LAST_PP) begin
                    check_register($sformatf("%s, band %0d LAST_PP", what, band), band_address(band, word), 32'd0);
                end else if (band < BANDS && word == LAST_MS) begin
                    check_register($sformatf("%s, band %0d LAST_MS", what, band), band_address(band, word), 32'd0);
                end else if (band < BANDS) begin
                    check_register($sformatf("%s, band %0d unlisted word", what, band), band_address(band, word),
                                   32'd0);
                end else begin
                    check_register($sformatf("%s, absent band %0d word %0d", what, band, word),
                                   band_address(band, word), 32'd0);
                end
            end
        end
    endtask

    task automatic write_coefficients(logic [13:0] upper);
        for (int index = 0; index < COEFFICIENTS; index++) begin
            write_register(band_address(index / TAPS, index % TAPS), {upper, coefficient[index]});
        end
    endtask

    task automatic check_coefficients(string what);
        for (int index = 0; index < COEFFICIENTS; index++) begin
            check_register($sformatf("%s, band %0d coefficient %0d", what, index / TAPS, index % TAPS),
                           band_address(index / TAPS, index % TAPS), extend(coefficient[index]));
        end
    endtask

    // Phase report
    int phase_reads;
    int phase_writes;
    int phase_errors;

    task automatic start_phase();
        phase_reads = reads;
        phase_writes = writes;
        phase_errors = errors;
    endtask

    task automatic end_phase(string what);
        $display("lane_bands: %s: %0d writes, %0d reads, %0d errors", what, writes - phase_writes,
                 reads - phase_reads, errors - phase_errors);
    endtask

    // Cases
    logic [13:0] upper;

    initial begin
        $display("lane_bands: BANDS = %0d, core_clk %.3f ns, lane_clk %.2f ns", BANDS, CORE_PERIOD_NS,
                 LANE_PERIOD_NS);

        // release the core reset, then the lane reset, with both clocks running
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (4) @(negedge lane_clk);
        lane_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
        $display("lane_bands: resets released, first request at cycle %0d", cycle);

        // read every band word and the band enable after reset
        start_phase();
        for (int band = 0; band < BANDS; band++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                coefficient[TAPS * band + tap] = 18'(DEFAULTS[band][tap]);
            end
        end
        check_bands("reset value");
        check_register("reset value, BAND_ENABLE", BAND_ENABLE, band_mask());
        check_unused("reset value, BAND_STATUS", BAND_STATUS, band_mask() | band_mask() << 4);
        end_phase("reset values");

        // make each coefficient in turn the only negative one
        start_phase();
        for (int pattern = 0; pattern < COEFFICIENTS; pattern++) begin
            for (int index = 0; index < COEFFICIENTS; index++) begin
                coefficient[index] = index == pattern ? -magnitude(index, pattern) : magnitude(index, pattern);
            end
            write_coefficients(14'd0);
            check_coefficients($sformatf("only coefficient %0d negative", pattern));
        end
        end_phase($sformatf("one negative coefficient, %0d patterns", COEFFICIENTS));

        // make each coefficient in turn the only positive one
        start_phase();
        for (int pattern = 0; pattern < COEFFICIENTS; pattern++) begin
            for (int index = 0; index < COEFFICIENTS; index++) begin
                coefficient[index] = index == pattern ? magnitude(index, pattern + COEFFICIENTS) :
                    -magnitude(index, pattern + COEFFICIENTS);
            end
            write_coefficients(14'h3FFF);
            check_coefficients($sformatf("only coefficient %0d positive", pattern));
        end
        end_phase($sformatf("one positive coefficient, %0d patterns", COEFFICIENTS));

        // rotate the range limits through every coefficient
        // Bits 31:18 of each write are the inverse of the sign, to show that only [17:0] is kept.
        start_phase();
        for (int pattern = 0; pattern < 4; pattern++) begin
            for (int index = 0; index < COEFFICIENTS; index++) begin
                coefficient[index] = FULL_RANGE[(index + pattern) % 4];
                upper = {14{~coefficient[index][17]}};
                write_register(band_address(index / TAPS, index % TAPS), {upper, coefficient[index]});
            end
            check_coefficients($sformatf("range limits %0d", pattern));
        end
        end_phase("range limits, 4 patterns");

        // write every absent and read-only band word
        start_phase();
        for (int index = 0; index < COEFFICIENTS; index++) begin
            coefficient[index] = magnitude(index, 2 * COEFFICIENTS) ^ (index % 2 == 0 ? 18'h20000 : 18'h00000);
        end
        write_coefficients(14'd0);
        for (int band = 0; band < MAX_BANDS; band++) begin
            for (int word = 0; word < BAND_WORDS; word++) begin
                if (band >= BANDS || word >= TAPS) begin
                    write_register(band_address(band, word), {16'hA5C3, 6'(band), word[3:0], 6'h2B});
                    write_register(band_address(band, word), 32'hFFFF_FFFF);
                end
            end
        end
        check_bands("after writes to absent and read-only words");
        end_phase(BANDS == MAX_BANDS - 1 ? $sformatf("absent band %0d and read-only words", BANDS) :
                  $sformatf("absent bands %0d to %0d and read-only words", BANDS, MAX_BANDS - 1));

        // write and read back the band enable
        start_phase();
        write_register(BAND_ENABLE, 32'hFFFF_FFFF);
        check_register("BAND_ENABLE after writing ffffffff", BAND_ENABLE, band_mask());
        write_register(BAND_ENABLE, 32'd0);
        check_register("BAND_ENABLE after writing 00000000", BAND_ENABLE, 32'd0);
        write_register(BAND_ENABLE, 32'h5555_5555);
        check_register("BAND_ENABLE after writing 55555555", BAND_ENABLE, 32'h5555_5555 & band_mask());
        write_register(BAND_ENABLE, 32'hAAAA_AAAA);
        check_register("BAND_ENABLE after writing aaaaaaaa", BAND_ENABLE, 32'hAAAA_AAAA & band_mask());
        write_register(BAND_ENABLE, band_mask());
        check_register("BAND_ENABLE after writing all bands on", BAND_ENABLE, band_mask());
        check_unused("BAND_STATUS", BAND_STATUS, band_mask() | band_mask() << 4);
        check_coefficients("after the band enable writes");
        end_phase("band enable");

        // settle, then match every request with one answer
        repeat (ANSWER_LIMIT) @(negedge core_clk);
        if (requests != answers || requests != reads + writes) begin
            errors++;
            $display("lane_bands: ERROR %0d requests, %0d answers, %0d accesses", requests, answers,
                     reads + writes);
        end
        $display("lane_bands: %0d requests, %0d answers, latency %0d to %0d cycles, %0d res_valid", requests,
                 answers, latency_min, latency_max, res_strobes);
        finish_run();
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        $display("lane_bands: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
        $fatal(1);
    end

endmodule
