// Lane measurement path

module jte_lane_measure #(
    parameter int BANDS = 2
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic [6:0]  meas_phase,
    input  logic [15:0] meas_words,
    input  logic        meas_run,
    input  logic        meas_restart,
    output logic        res_valid,
    output logic [1:0]  res_band,
    output logic [23:0] res_pp,
    output logic [31:0] res_ms,
    output logic        tie_valid,
    output logic [23:0] tie_sample,
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [7:0]  rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata
);

    // Butterworth defaults in Q2.15, per band: high-pass b0 b1 b2 a1 a2, low-pass b0 b1 b2 a1 a2
    localparam logic signed [17:0] DEFAULT_COEFFICIENT [30] = '{
        18'sd30166, -18'sd60332, 18'sd30166, -18'sd60126, 18'sd27772,
        18'sd18416,  18'sd36832, 18'sd18416,  18'sd30213, 18'sd10685,
        18'sd21608, -18'sd43216, 18'sd21608, -18'sd39299, 18'sd14366,
        18'sd18416,  18'sd36832, 18'sd18416,  18'sd30213, 18'sd10685,
        18'sd32498, -18'sd64996, 18'sd32498, -18'sd64994, 18'sd32230,
        18'sd103,    18'sd206,   18'sd103,   -18'sd60126, 18'sd27772
    };

    localparam logic [7:0] TIE_CONTROL   = 8'h20;
    localparam logic [7:0] TIE_STATUS    = 8'h21;
    localparam logic [7:0] TIE_LAST      = 8'h22;
    localparam logic [7:0] TIE_INCREMENT = 8'h23;
    localparam logic [7:0] WORD_RATE     = 8'h24;
    localparam logic [7:0] BAND_ENABLE   = 8'h28;
    localparam logic [7:0] WINDOW        = 8'h29;
    localparam logic [7:0] SETTLE        = 8'h2a;
    localparam logic [7:0] BAND_STATUS   = 8'h2b;

    logic [4:0]             loop_shift;
    logic                   loop_hold;
    logic [BANDS-1:0]       band_enable;
    logic [4:0]             window;
    logic [15:0]            settle;
    logic [17:0]            coefficient [BANDS*10];
    logic [BANDS*10*18-1:0] coefficients;
    logic [23:0]            last_pp [BANDS];
    logic [31:0]            last_ms [BANDS];

    // Decode writes
    logic write_strobe;
    logic acquire_request;
    logic increment_write;

    assign write_strobe    = rb_valid && rb_write;
    assign acquire_request = write_strobe && (rb_addr == TIE_CONTROL) && rb_wdata[12];
    assign increment_write = write_strobe && (rb_addr == TIE_INCREMENT);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            loop_shift  <= 5'd11;
            loop_hold   <= 1'b0;
            band_enable <= '1;
            window      <= 5'd10;
            settle      <= 16'd4096;
        end else if (write_strobe) begin
            case (rb_addr)
                TIE_CONTROL: begin
                    loop_shift <= rb_wdata[4:0];
                    loop_hold  <= rb_wdata[8];
                end
                BAND_ENABLE: band_enable <= rb_wdata[BANDS-1:0];
                WINDOW:      window      <= rb_wdata[4:0];
                SETTLE:      settle      <= rb_wdata[15:0];
                default:     ;
            endcase
        end
    end

    // Hold coefficients
    for (genvar b = 0; b < BANDS; b++) begin : g_coefficient_band
        for (genvar i = 0; i < 10; i++) begin : g_coefficient
            always_ff @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    coefficient[b*10+i] <= DEFAULT_COEFFICIENT[b*10+i];
                end else if (write_strobe && (rb_addr == 8'(32'h30 + 16*b + i))) begin
                    coefficient[b*10+i] <= rb_wdata[17:0];
                end
            end

            assign coefficients[(b*10+i)*18 +: 18] = coefficient[b*10+i];
        end
    end

    // Measure TIE
    logic        seed;
    logic        seeded;
    logic        acquiring;
    logic        acquired;
    logic [23:0] increment;
    logic [15:0] word_rate;

    jte_tie u_tie (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .meas_phase      (meas_phase),
        .meas_words      (meas_words),
        .meas_run        (meas_run),
        .meas_restart    (meas_restart),
        .loop_shift      (loop_shift),
        .loop_hold       (loop_hold),
        .acquire_request (acquire_request),
        .increment_write (increment_write),
        .increment_wdata (rb_wdata[23:0]),
        .tie_valid       (tie_valid),
        .tie_sample      (tie_sample),
        .seed            (seed),
        .seeded          (seeded),
        .acquiring       (acquiring),
        .acquired        (acquired),
        .increment       (increment),
        .word_rate       (word_rate)
    );

    // Filter bands
    logic [BANDS-1:0] band_on;
    logic [BANDS-1:0] band_settling;

    jte_band_engine #(
        .BANDS (BANDS)
    ) u_band_engine (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .sample_valid  (tie_valid),
        .sample        (tie_sample),
        .seed          (seed),
        .band_enable   (band_enable),
        .window        (window),
        .settle        (settle),
        .coefficients  (coefficients),
        .band_on       (band_on),
        .band_settling (band_settling),
        .res_valid     (res_valid),
        .res_band      (res_band),
        .res_pp        (res_pp),
        .res_ms        (res_ms)
    );

    // Keep last result per band
    for (genvar b = 0; b < BANDS; b++) begin : g_last
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                last_pp[b] <= '0;
                last_ms[b] <= '0;
            end else if (res_valid && (res_band == 2'(b))) begin
                last_pp[b] <= res_pp;
                last_ms[b] <= res_ms;
            end
        end
    end

    // Read registers
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;

        case (rb_addr)
            TIE_CONTROL:   read_data = {23'd0, loop_hold, 3'd0, loop_shift};
            TIE_STATUS:    read_data = {29'd0, acquired, acquiring, seeded};
            TIE_LAST:      read_data = {{8{tie_sample[23]}}, tie_sample};
            TIE_INCREMENT: read_data = {{8{increment[23]}}, increment};
            WORD_RATE:     read_data = {16'd0, word_rate};
            BAND_ENABLE:   read_data = 32'(band_enable);
            WINDOW:        read_data = {27'd0, window};
            SETTLE:        read_data = {16'd0, settle};
            BAND_STATUS:   read_data = 32'(band_on) | (32'(band_settling) << 4);
            default:       ;
        endcase

        for (int b = 0; b < BANDS; b++) begin
            for (int i = 0; i < 10; i++) begin
                if (rb_addr == 8'(32'h30 + 16*b + i)) begin
                    read_data = {{14{coefficient[b*10+i][17]}}, coefficient[b*10+i]};
                end
            end

            if (rb_addr == 8'(32'h3c + 16*b)) begin
                read_data = {8'd0, last_pp[b]};
            end

            if (rb_addr == 8'(32'h3d + 16*b)) begin
                read_data = last_ms[b];
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rb_rdata <= '0;
        end else begin
            rb_rdata <= (rb_valid && !rb_write) ? read_data : 32'd0;
        end
    end

endmodule
