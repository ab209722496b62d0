// Lane partition

module jte_lane #(
    parameter int BANDS = 1
) (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [31:0] serdes_data,
    input  logic [6:0]  serdes_phase,

    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_rvalid,
    output logic [31:0] reg_rdata,

    input  logic        dsk_bonded,
    input  logic        dsk_advance,
    output logic        dsk_spare,
    output logic        dsk_stopped,
    output logic        dsk_framed,
    output logic [11:0] dsk_pos,
    output logic [31:0] dsk_word,
    output logic        dsk_word_valid,

    output logic        res_valid,
    output logic [1:0]  res_band,
    output logic [23:0] res_pp,
    output logic [31:0] res_ms,
    output logic        tie_valid,
    output logic [23:0] tie_sample,

    output logic [15:0] map_cn,
    output logic        map_valid,
    input  logic        map_credit,
    input  logic        map_fp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [2:0]  scan_in,
    output logic [2:0]  scan_out
);

    logic        core_rst_sync_n;
    logic        lane_rst_sync_n;

    logic [6:0]  meas_phase;
    logic [15:0] meas_words;
    logic        meas_run;
    logic        meas_restart;

    logic        rx_rb_valid;
    logic        measure_rb_valid;
    logic        stim_rb_valid;
    logic        rb_write;
    logic [7:0]  rb_addr;
    logic [31:0] rb_wdata;
    logic [31:0] rx_rb_rdata;
    logic [31:0] measure_rb_rdata;
    logic [31:0] stim_rb_rdata;

    logic        table_request;
    logic        table_wander;
    logic        table_done;
    logic [31:0] table_rdata;

    logic        scan_in_unused;

    // Synchronize the reset releases
    jte_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    jte_reset_sync u_lane_reset (
        .clk       (lane_clk),
        .rst_n_in  (lane_rst_n),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_sync_n)
    );

    // Receive side
    jte_lane_rx u_rx (
        .lane_clk       (lane_clk),
        .lane_rst_n     (lane_rst_sync_n),
        .serdes_data    (serdes_data),
        .serdes_phase   (serdes_phase),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_sync_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .dsk_bonded     (dsk_bonded),
        .dsk_advance    (dsk_advance),
        .dsk_spare      (dsk_spare),
        .dsk_stopped    (dsk_stopped),
        .dsk_framed     (dsk_framed),
        .dsk_pos        (dsk_pos),
        .dsk_word       (dsk_word),
        .dsk_word_valid (dsk_word_valid),
        .meas_phase     (meas_phase),
        .meas_words     (meas_words),
        .meas_run       (meas_run),
        .meas_restart   (meas_restart),
        .rb_valid       (rx_rb_valid),
        .rb_write       (rb_write),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_rdata       (rx_rb_rdata)
    );

    // TIE and bands
    jte_lane_measure #(
        .BANDS (BANDS)
    ) u_measure (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_sync_n),
        .scan_en      (scan_en),
        .meas_phase   (meas_phase),
        .meas_words   (meas_words),
        .meas_run     (meas_run),
        .meas_restart (meas_restart),
        .res_valid    (res_valid),
        .res_band     (res_band),
        .res_pp       (res_pp),
        .res_ms       (res_ms),
        .tie_valid    (tie_valid),
        .tie_sample   (tie_sample),
        .rb_valid     (measure_rb_valid),
        .rb_write     (rb_write),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_rdata     (measure_rb_rdata)
    );

    // Cn stimulus
    jte_lane_stim u_stim (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .scan_en       (scan_en),
        .map_cn        (map_cn),
        .map_valid     (map_valid),
        .map_credit    (map_credit),
        .map_fp        (map_fp),
        .rb_valid      (stim_rb_valid),
        .rb_write      (rb_write),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_rdata      (stim_rb_rdata),
        .table_request (table_request),
        .table_wander  (table_wander),
        .table_done    (table_done),
        .table_rdata   (table_rdata)
    );

    // Register front end
    jte_lane_regs u_regs (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_sync_n),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rvalid       (reg_rvalid),
        .reg_rdata        (reg_rdata),
        .rx_rb_valid      (rx_rb_valid),
        .measure_rb_valid (measure_rb_valid),
        .stim_rb_valid    (stim_rb_valid),
        .rb_write         (rb_write),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rx_rb_rdata      (rx_rb_rdata),
        .measure_rb_rdata (measure_rb_rdata),
        .stim_rb_rdata    (stim_rb_rdata),
        .table_request    (table_request),
        .table_wander     (table_wander),
        .table_done       (table_done),
        .table_rdata      (table_rdata)
    );

    // Scan chains are stitched by the flow, so the RTL leaves them open.
    assign scan_in_unused = ^scan_in;
    assign scan_out       = 3'b000;

endmodule
