// Stevia-JTE top level

module jte_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        lane_clk0,
    input  logic        lane_rst_n0,
    input  logic        lane_clk1,
    input  logic        lane_rst_n1,
    input  logic        lane_clk2,
    input  logic        lane_rst_n2,
    input  logic        lane_clk3,
    input  logic        lane_rst_n3,
    input  logic [31:0] serdes0_data,
    input  logic [6:0]  serdes0_phase,
    input  logic [31:0] serdes1_data,
    input  logic [6:0]  serdes1_phase,
    input  logic [31:0] serdes2_data,
    input  logic [6:0]  serdes2_phase,
    input  logic [31:0] serdes3_data,
    input  logic [6:0]  serdes3_phase,
    output logic [15:0] map0_cn,
    output logic        map0_valid,
    input  logic        map0_ready,
    input  logic        map0_fp,
    output logic [15:0] map1_cn,
    output logic        map1_valid,
    input  logic        map1_ready,
    input  logic        map1_fp,
    output logic [15:0] map2_cn,
    output logic        map2_valid,
    input  logic        map2_ready,
    input  logic        map2_fp,
    output logic [15:0] map3_cn,
    output logic        map3_valid,
    input  logic        map3_ready,
    input  logic        map3_fp,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [14:0] scan_in,
    output logic [14:0] scan_out
);

    logic              core_reset_n;
    logic              ring_reset_n;

    logic [3:0]        reg_valid;
    logic              reg_write;
    logic [9:0]        reg_addr;
    logic [31:0]       reg_wdata;
    logic [3:0]        reg_rvalid;
    logic [3:0][31:0]  reg_rdata;
    logic [3:0]        dsk_bonded;
    logic [3:0]        dsk_advance;
    logic [3:0]        dsk_spare;
    logic [3:0]        dsk_stopped;
    logic [3:0]        dsk_framed;
    logic [3:0][11:0]  dsk_pos;
    logic [3:0][31:0]  dsk_word;
    logic [3:0]        dsk_word_valid;
    logic [3:0]        res_valid;
    logic [3:0][1:0]   res_band;
    logic [3:0][23:0]  res_pp;
    logic [3:0][31:0]  res_ms;
    logic [3:0]        tie_valid;
    logic [3:0][23:0]  tie_sample;
    logic [3:0][15:0]  map_cn;
    logic [3:0]        map_valid;
    logic [3:0]        map_credit;
    logic [3:0]        map_fp;

    logic              request;
    logic [15:0]       request_address;
    logic              request_write;
    logic [31:0]       request_data;
    logic [15:0]       request_dropped;
    logic              acknowledge;
    logic              core_ready;
    logic [63:0]       reply_data;
    logic [3:0]        reply_status;
    logic              reply_clear_dropped;

    logic              regs_valid;
    logic              regs_write;
    logic [7:0]        regs_address;
    logic [31:0]       regs_wdata;
    logic [15:0]       regs_dropped;
    logic [31:0]       regs_rdata;

    logic              mask_request;
    logic              mask_write;
    logic [7:0]        mask_address;
    logic [31:0]       mask_wdata;
    logic              mask_done;
    logic [31:0]       mask_rdata;
    logic              mask_sram_enable;
    logic              mask_sram_write;
    logic [7:0]        mask_sram_address;
    logic [31:0]       mask_sram_wdata;
    logic [31:0]       mask_sram_rdata;

    logic              capture_request;
    logic              capture_buffer;
    logic [7:0]        capture_address;
    logic              capture_done;
    logic [63:0]       capture_rdata;
    logic [1:0]        capture_sram_enable;
    logic [1:0]        capture_sram_write;
    logic [1:0][7:0]   capture_sram_address;
    logic [63:0]       capture_sram_wdata;
    logic [1:0][63:0]  capture_sram_rdata;

    logic              bonded;
    logic              prbs_enable;
    logic              mask_enable;
    logic [2:0]        mask_set;
    logic              capture_enable;
    logic              capture_all;
    logic [1:0]        capture_lane;
    logic [3:0]        capture_decimation;
    logic [1:0]        capture_release;
    logic              clear_align_errors;
    logic              clear_lock_losses;
    logic              clear_prbs_errors;
    logic              clear_mask_overflow;
    logic [11:0]       clear_mask_failures;
    logic              clear_capture_overruns;

    logic              deskew_lock;
    logic [2:0]        deskew_state;
    logic [3:0]        deskew_framed;
    logic [3:0]        deskew_stopped;
    logic [3:0][6:0]   deskew_lead;
    logic [31:0]       align_errors;
    logic [31:0]       lock_losses;
    logic              prbs_running;
    logic              prbs_lock;
    logic [31:0]       prbs_errors;
    logic [3:0]        mask_overflow;
    logic [11:0][31:0] mask_failures;
    logic [1:0]        capture_full;
    logic              capture_fill_buffer;
    logic              capture_stopped;
    logic [7:0]        capture_index;
    logic [31:0]       capture_overruns;
    logic [31:0]       capture_entries;

    // synchronize the resets
    jte_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    jte_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // lane partitions
    jte_lane u_lane0 (
        .lane_clk       (lane_clk0),
        .lane_rst_n     (lane_rst_n0),
        .serdes_data    (serdes0_data),
        .serdes_phase   (serdes0_phase),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_valid      (reg_valid[0]),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rvalid     (reg_rvalid[0]),
        .reg_rdata      (reg_rdata[0]),
        .dsk_bonded     (dsk_bonded[0]),
        .dsk_advance    (dsk_advance[0]),
        .dsk_spare      (dsk_spare[0]),
        .dsk_stopped    (dsk_stopped[0]),
        .dsk_framed     (dsk_framed[0]),
        .dsk_pos        (dsk_pos[0]),
        .dsk_word       (dsk_word[0]),
        .dsk_word_valid (dsk_word_valid[0]),
        .res_valid      (res_valid[0]),
        .res_band       (res_band[0]),
        .res_pp         (res_pp[0]),
        .res_ms         (res_ms[0]),
        .tie_valid      (tie_valid[0]),
        .tie_sample     (tie_sample[0]),
        .map_cn         (map_cn[0]),
        .map_valid      (map_valid[0]),
        .map_credit     (map_credit[0]),
        .map_fp         (map_fp[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2:0]),
        .scan_out       (scan_out[2:0])
    );

    jte_lane u_lane1 (
        .lane_clk       (lane_clk1),
        .lane_rst_n     (lane_rst_n1),
        .serdes_data    (serdes1_data),
        .serdes_phase   (serdes1_phase),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_valid      (reg_valid[1]),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rvalid     (reg_rvalid[1]),
        .reg_rdata      (reg_rdata[1]),
        .dsk_bonded     (dsk_bonded[1]),
        .dsk_advance    (dsk_advance[1]),
        .dsk_spare      (dsk_spare[1]),
        .dsk_stopped    (dsk_stopped[1]),
        .dsk_framed     (dsk_framed[1]),
        .dsk_pos        (dsk_pos[1]),
        .dsk_word       (dsk_word[1]),
        .dsk_word_valid (dsk_word_valid[1]),
        .res_valid      (res_valid[1]),
        .res_band       (res_band[1]),
        .res_pp         (res_pp[1]),
        .res_ms         (res_ms[1]),
        .tie_valid      (tie_valid[1]),
        .tie_sample     (tie_sample[1]),
        .map_cn         (map_cn[1]),
        .map_valid      (map_valid[1]),
        .map_credit     (map_credit[1]),
        .map_fp         (map_fp[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[5:3]),
        .scan_out       (scan_out[5:3])
    );

    jte_lane u_lane2 (
        .lane_clk       (lane_clk2),
        .lane_rst_n     (lane_rst_n2),
        .serdes_data    (serdes2_data),
        .serdes_phase   (serdes2_phase),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_valid      (reg_valid[2]),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rvalid     (reg_rvalid[2]),
        .reg_rdata      (reg_rdata[2]),
        .dsk_bonded     (dsk_bonded[2]),
        .dsk_advance    (dsk_advance[2]),
        .dsk_spare      (dsk_spare[2]),
        .dsk_stopped    (dsk_stopped[2]),
        .dsk_framed     (dsk_framed[2]),
        .dsk_pos        (dsk_pos[2]),
        .dsk_word       (dsk_word[2]),
        .dsk_word_valid (dsk_word_valid[2]),
        .res_valid      (res_valid[2]),
        .res_band       (res_band[2]),
        .res_pp         (res_pp[2]),
        .res_ms         (res_ms[2]),
        .tie_valid      (tie_valid[2]),
        .tie_sample     (tie_sample[2]),
        .map_cn         (map_cn[2]),
        .map_valid      (map_valid[2]),
        .map_credit     (map_credit[2]),
        .map_fp         (map_fp[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[8:6]),
        .scan_out       (scan_out[8:6])
    );

    jte_lane u_lane3 (
        .lane_clk       (lane_clk3),
        .lane_rst_n     (lane_rst_n3),
        .serdes_data    (serdes3_data),
        .serdes_phase   (serdes3_phase),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_valid      (reg_valid[3]),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rvalid     (reg_rvalid[3]),
        .reg_rdata      (reg_rdata[3]),
        .dsk_bonded     (dsk_bonded[3]),
        .dsk_advance    (dsk_advance[3]),
        .dsk_spare      (dsk_spare[3]),
        .dsk_stopped    (dsk_stopped[3]),
        .dsk_framed     (dsk_framed[3]),
        .dsk_pos        (dsk_pos[3]),
        .dsk_word       (dsk_word[3]),
        .dsk_word_valid (dsk_word_valid[3]),
        .res_valid      (res_valid[3]),
        .res_band       (res_band[3]),
        .res_pp         (res_pp[3]),
        .res_ms         (res_ms[3]),
        .tie_valid      (tie_valid[3]),
        .tie_sample     (tie_sample[3]),
        .map_cn         (map_cn[3]),
        .map_valid      (map_valid[3]),
        .map_credit     (map_credit[3]),
        .map_fp         (map_fp[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:9]),
        .scan_out       (scan_out[11:9])
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[14:12] = 3'b000;

    // ring node
    jte_ring_node u_ring (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_reset_n),
        .ring_in_data        (ring_in_data),
        .ring_in_valid       (ring_in_valid),
        .ring_out_data       (ring_out_data),
        .ring_out_valid      (ring_out_valid),
        .request             (request),
        .request_address     (request_address),
        .request_write       (request_write),
        .request_data        (request_data),
        .request_dropped     (request_dropped),
        .acknowledge         (acknowledge),
        .core_ready          (core_ready),
        .reply_data          (reply_data),
        .reply_status        (reply_status),
        .reply_clear_dropped (reply_clear_dropped)
    );

    // request executor
    jte_register_bus u_bus (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .request             (request),
        .request_address     (request_address),
        .request_write       (request_write),
        .request_data        (request_data),
        .request_dropped     (request_dropped),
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
        .regs_rdata          (regs_rdata),
        .mask_request        (mask_request),
        .mask_write          (mask_write),
        .mask_address        (mask_address),
        .mask_wdata          (mask_wdata),
        .mask_done           (mask_done),
        .mask_rdata          (mask_rdata),
        .capture_request     (capture_request),
        .capture_buffer      (capture_buffer),
        .capture_address     (capture_address),
        .capture_done        (capture_done),
        .capture_rdata       (capture_rdata),
        .lane_valid          (reg_valid),
        .lane_write          (reg_write),
        .lane_address        (reg_addr),
        .lane_wdata          (reg_wdata),
        .reg_rvalid          (reg_rvalid),
        .reg_rdata           (reg_rdata)
    );

    // top registers
    jte_top_regs u_regs (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .valid                  (regs_valid),
        .write                  (regs_write),
        .address                (regs_address),
        .wdata                  (regs_wdata),
        .rdata                  (regs_rdata),
        .bonded                 (bonded),
        .prbs_enable            (prbs_enable),
        .mask_enable            (mask_enable),
        .mask_set               (mask_set),
        .capture_enable         (capture_enable),
        .capture_all            (capture_all),
        .capture_lane           (capture_lane),
        .capture_decimation     (capture_decimation),
        .capture_release        (capture_release),
        .clear_align_errors     (clear_align_errors),
        .clear_lock_losses      (clear_lock_losses),
        .clear_prbs_errors      (clear_prbs_errors),
        .clear_mask_overflow    (clear_mask_overflow),
        .clear_mask_failures    (clear_mask_failures),
        .clear_capture_overruns (clear_capture_overruns),
        .deskew_lock            (deskew_lock),
        .deskew_state           (deskew_state),
        .deskew_framed          (deskew_framed),
        .deskew_stopped         (deskew_stopped),
        .deskew_lead            (deskew_lead),
        .align_errors           (align_errors),
        .lock_losses            (lock_losses),
        .prbs_running           (prbs_running),
        .prbs_lock              (prbs_lock),
        .prbs_errors            (prbs_errors),
        .mask_overflow          (mask_overflow),
        .mask_failures          (mask_failures),
        .capture_full           (capture_full),
        .capture_fill_buffer    (capture_fill_buffer),
        .capture_stopped        (capture_stopped),
        .capture_index          (capture_index),
        .capture_overruns       (capture_overruns),
        .capture_entries        (capture_entries),
        .ring_dropped           (regs_dropped)
    );

    // deskew controller
    jte_deskew u_deskew (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .bonded             (bonded),
        .clear_align_errors (clear_align_errors),
        .clear_lock_losses  (clear_lock_losses),
        .dsk_spare          (dsk_spare),
        .dsk_stopped        (dsk_stopped),
        .dsk_framed         (dsk_framed),
        .dsk_pos            (dsk_pos),
        .advance_port       (dsk_advance),
        .bonded_port        (dsk_bonded),
        .lock               (deskew_lock),
        .state_code         (deskew_state),
        .framed             (deskew_framed),
        .stopped            (deskew_stopped),
        .lead               (deskew_lead),
        .align_errors       (align_errors),
        .lock_losses        (lock_losses)
    );

    // bonded PRBS-31 checker
    jte_bonded_prbs u_prbs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .enable         (deskew_lock & prbs_enable),
        .clear_errors   (clear_prbs_errors),
        .dsk_word_valid (dsk_word_valid),
        .dsk_word       (dsk_word),
        .running        (prbs_running),
        .prbs_lock      (prbs_lock),
        .errors         (prbs_errors)
    );

    // mask checker and table
    jte_mask_check u_mask_check (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .enable         (mask_enable),
        .mask_set       (mask_set),
        .clear_overflow (clear_mask_overflow),
        .clear_failures (clear_mask_failures),
        .res_valid      (res_valid),
        .res_band       (res_band),
        .res_pp         (res_pp),
        .res_ms         (res_ms),
        .table_request  (mask_request),
        .table_write    (mask_write),
        .table_address  (mask_address),
        .table_wdata    (mask_wdata),
        .table_done     (mask_done),
        .table_rdata    (mask_rdata),
        .sram_enable    (mask_sram_enable),
        .sram_write     (mask_sram_write),
        .sram_address   (mask_sram_address),
        .sram_wdata     (mask_sram_wdata),
        .sram_rdata     (mask_sram_rdata),
        .overflow       (mask_overflow),
        .failures       (mask_failures)
    );

    jte_sram_1p_256x32 u_mask (
        .clk    (core_clk),
        .enable (mask_sram_enable),
        .write  (mask_sram_write),
        .addr   (mask_sram_address),
        .wdata  (mask_sram_wdata),
        .rdata  (mask_sram_rdata)
    );

    // TIE capture and its buffers
    jte_tie_capture u_capture (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .enable         (capture_enable),
        .all_lanes      (capture_all),
        .lane_select    (capture_lane),
        .decimation     (capture_decimation),
        .release_buffer (capture_release),
        .clear_overruns (clear_capture_overruns),
        .tie_valid      (tie_valid),
        .tie_sample     (tie_sample),
        .table_request  (capture_request),
        .table_buffer   (capture_buffer),
        .table_address  (capture_address),
        .table_done     (capture_done),
        .table_rdata    (capture_rdata),
        .sram_enable    (capture_sram_enable),
        .sram_write     (capture_sram_write),
        .sram_address   (capture_sram_address),
        .sram_wdata     (capture_sram_wdata),
        .sram_rdata     (capture_sram_rdata),
        .full           (capture_full),
        .fill_buffer    (capture_fill_buffer),
        .stopped        (capture_stopped),
        .fill_index     (capture_index),
        .overruns       (capture_overruns),
        .entries        (capture_entries)
    );

    jte_sram_1p_256x64 u_capture0 (
        .clk    (core_clk),
        .enable (capture_sram_enable[0]),
        .write  (capture_sram_write[0]),
        .addr   (capture_sram_address[0]),
        .wdata  (capture_sram_wdata),
        .rdata  (capture_sram_rdata[0])
    );

    jte_sram_1p_256x64 u_capture1 (
        .clk    (core_clk),
        .enable (capture_sram_enable[1]),
        .write  (capture_sram_write[1]),
        .addr   (capture_sram_address[1]),
        .wdata  (capture_sram_wdata),
        .rdata  (capture_sram_rdata[1])
    );

    // mapper slices
    jte_map_slice u_map0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .lane_map_valid  (map_valid[0]),
        .lane_map_cn     (map_cn[0]),
        .lane_map_credit (map_credit[0]),
        .lane_map_fp     (map_fp[0]),
        .map_valid       (map0_valid),
        .map_cn          (map0_cn),
        .map_ready       (map0_ready),
        .map_fp          (map0_fp)
    );

    jte_map_slice u_map1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .lane_map_valid  (map_valid[1]),
        .lane_map_cn     (map_cn[1]),
        .lane_map_credit (map_credit[1]),
        .lane_map_fp     (map_fp[1]),
        .map_valid       (map1_valid),
        .map_cn          (map1_cn),
        .map_ready       (map1_ready),
        .map_fp          (map1_fp)
    );

    jte_map_slice u_map2 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .lane_map_valid  (map_valid[2]),
        .lane_map_cn     (map_cn[2]),
        .lane_map_credit (map_credit[2]),
        .lane_map_fp     (map_fp[2]),
        .map_valid       (map2_valid),
        .map_cn          (map2_cn),
        .map_ready       (map2_ready),
        .map_fp          (map2_fp)
    );

    jte_map_slice u_map3 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .lane_map_valid  (map_valid[3]),
        .lane_map_cn     (map_cn[3]),
        .lane_map_credit (map_credit[3]),
        .lane_map_fp     (map_fp[3]),
        .map_valid       (map3_valid),
        .map_cn          (map3_cn),
        .map_ready       (map3_ready),
        .map_fp          (map3_fp)
    );

endmodule
