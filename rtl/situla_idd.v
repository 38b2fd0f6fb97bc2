// ==========================================================================
// situla_idd.v
// Iterative differential detector and turbo decoder top
// ==========================================================================

module situla_idd #(
    parameter PHASE_STATES = 8
) (
    // West
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [31:0] sym_data,
    input  wire        sym_valid,
    input  wire        sym_sob,
    input  wire        sym_eob,
    input  wire        sym_cfg,
    output wire        sym_ready,

    // East
    input  wire        clk_sw,
    input  wire        rst_sw_n,
    output wire [31:0] dec_data,
    output wire        dec_valid,
    output wire        dec_sob,
    output wire        dec_status,
    input  wire        dec_ready,

    // South
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // ----------------------------------------------------------------------
    // Resets and engine clocks
    // ----------------------------------------------------------------------

    wire core_rst_n;
    wire sw_rst_n;
    wire det_clk;
    wire dec_clk;
    wire det_clk_enable;
    wire dec_clk_enable;

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_rst_sw (
        .clk       (clk_sw),
        .rst_in_n  (rst_sw_n),
        .test_mode (test_mode),
        .rst_out_n (sw_rst_n)
    );

    clock_gate u_cg_det (
        .clk         (clk_core),
        .enable      (det_clk_enable),
        .test_enable (scan_en),
        .gclk        (det_clk)
    );

    clock_gate u_cg_dec (
        .clk         (clk_core),
        .enable      (dec_clk_enable),
        .test_enable (scan_en),
        .gclk        (dec_clk)
    );

    // ----------------------------------------------------------------------
    // Ingest
    // ----------------------------------------------------------------------

    wire [1:0]  next_free;
    wire [1:0]  load_free;
    wire [1:0]  load_bounded;
    wire        ev_alloc;
    wire        ev_config;
    wire        ev_close;
    wire [3:0]  ev_code;
    wire        burst_ctx;
    wire        burst_dir;
    wire [7:0]  cfg_tag;
    wire [9:0]  cfg_n;
    wire [5:0]  cfg_pen;
    wire [2:0]  cfg_rate;
    wire [3:0]  cfg_iter;
    wire [8:0]  cfg_p0;
    wire [8:0]  cfg_p1;
    wire [8:0]  cfg_p2;
    wire [8:0]  cfg_p3;
    wire [9:0]  cfg_beats;
    wire [9:0]  loaded_beats;
    wire        load_early;
    wire        ing_sym_wr_en;
    wire        ing_sym_wr_ctx;
    wire [8:0]  ing_sym_wr_addr;
    wire [31:0] ing_sym_wr_data;
    wire        ing_sym_wr_ready;
    wire [8:0]  det_bwd_next_addr;

    ingest u_ingest (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .sym_data      (sym_data),
        .sym_valid     (sym_valid),
        .sym_sob       (sym_sob),
        .sym_eob       (sym_eob),
        .sym_cfg       (sym_cfg),
        .sym_ready     (sym_ready),
        .next_free     (next_free),
        .load_free     (load_free),
        .load_bounded  (load_bounded),
        .bwd_next_addr (det_bwd_next_addr),
        .ev_alloc      (ev_alloc),
        .ev_config     (ev_config),
        .ev_close      (ev_close),
        .ev_code       (ev_code),
        .burst_ctx     (burst_ctx),
        .burst_dir     (burst_dir),
        .cfg_tag       (cfg_tag),
        .cfg_n         (cfg_n),
        .cfg_pen       (cfg_pen),
        .cfg_rate      (cfg_rate),
        .cfg_iter      (cfg_iter),
        .cfg_p0        (cfg_p0),
        .cfg_p1        (cfg_p1),
        .cfg_p2        (cfg_p2),
        .cfg_p3        (cfg_p3),
        .cfg_beats     (cfg_beats),
        .loaded_beats  (loaded_beats),
        .load_early    (load_early),
        .sym_wr_en     (ing_sym_wr_en),
        .sym_wr_ctx    (ing_sym_wr_ctx),
        .sym_wr_addr   (ing_sym_wr_addr),
        .sym_wr_data   (ing_sym_wr_data),
        .sym_wr_ready  (ing_sym_wr_ready)
    );

    // ----------------------------------------------------------------------
    // Burst control
    // ----------------------------------------------------------------------

    wire        det_start;
    wire        det_active;
    wire        det_ctx;
    wire [9:0]  det_n;
    wire [2:0]  det_rate;
    wire [9:0]  det_beats;
    wire [5:0]  det_pen;
    wire        det_first_iter;
    wire        det_dir;
    wire        det_load_open;
    wire        det_yield;
    wire        det_busy;
    wire        det_abandoned;
    wire        det_bwd_active;
    wire        dec_start;
    wire        dec_active;
    wire        dec_ctx;
    wire [9:0]  dec_n;
    wire [8:0]  dec_p0;
    wire [8:0]  dec_p1;
    wire [8:0]  dec_p2;
    wire [8:0]  dec_p3;
    wire        dec_first_iter;
    wire        dec_final_iter;
    wire        dec_busy;
    wire [5:0]  dec_low_count;
    wire        sp_valid;
    wire [31:0] sp_data;
    wire        sp_sob;
    wire        sp_ready;

    burst_ctrl u_burst_ctrl (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .ev_alloc       (ev_alloc),
        .ev_config      (ev_config),
        .ev_close       (ev_close),
        .ev_code        (ev_code),
        .burst_ctx      (burst_ctx),
        .burst_dir      (burst_dir),
        .cfg_tag        (cfg_tag),
        .cfg_n          (cfg_n),
        .cfg_pen        (cfg_pen),
        .cfg_rate       (cfg_rate),
        .cfg_iter       (cfg_iter),
        .cfg_p0         (cfg_p0),
        .cfg_p1         (cfg_p1),
        .cfg_p2         (cfg_p2),
        .cfg_p3         (cfg_p3),
        .cfg_beats      (cfg_beats),
        .load_early     (load_early),
        .next_free      (next_free),
        .load_free      (load_free),
        .load_bounded   (load_bounded),
        .det_start      (det_start),
        .det_clk_enable (det_clk_enable),
        .det_active     (det_active),
        .det_ctx        (det_ctx),
        .det_n          (det_n),
        .det_rate       (det_rate),
        .det_beats      (det_beats),
        .det_pen        (det_pen),
        .det_first_iter (det_first_iter),
        .det_dir        (det_dir),
        .det_load_open  (det_load_open),
        .det_yield      (det_yield),
        .det_busy       (det_busy),
        .det_abandoned  (det_abandoned),
        .det_bwd_active (det_bwd_active),
        .dec_start      (dec_start),
        .dec_clk_enable (dec_clk_enable),
        .dec_active     (dec_active),
        .dec_ctx        (dec_ctx),
        .dec_n          (dec_n),
        .dec_p0         (dec_p0),
        .dec_p1         (dec_p1),
        .dec_p2         (dec_p2),
        .dec_p3         (dec_p3),
        .dec_first_iter (dec_first_iter),
        .dec_final_iter (dec_final_iter),
        .dec_busy       (dec_busy),
        .dec_low_count  (dec_low_count),
        .sp_valid       (sp_valid),
        .sp_data        (sp_data),
        .sp_sob         (sp_sob),
        .sp_ready       (sp_ready)
    );

    // ----------------------------------------------------------------------
    // Detector
    // ----------------------------------------------------------------------

    wire        det_sym_rd_en;
    wire [8:0]  det_sym_rd_addr;
    wire [31:0] det_sym_rd_data;
    wire        det_xdd_rd_en;
    wire [8:0]  det_xdd_rd_addr;
    wire [31:0] det_xdd_rd_data;
    wire        det_dex_wr_en;
    wire [8:0]  det_dex_wr_addr;
    wire [31:0] det_dex_wr_data;
    wire        det_fmd_en;
    wire        det_fmd_we;
    wire [8:0]  det_fmd_addr;
    wire [63:0] det_fmd_wdata;
    wire [63:0] det_fmd_rdata;

    detector #(
        .PHASE_STATES (PHASE_STATES)
    ) u_detector (
        .clk           (det_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .start         (det_start),
        .cfg_n         (det_n),
        .cfg_rate      (det_rate),
        .cfg_beats     (det_beats),
        .cfg_pen       (det_pen),
        .first_iter    (det_first_iter),
        .dir           (det_dir),
        .loaded_beats  (loaded_beats),
        .load_open     (det_load_open),
        .yield_request (det_yield),
        .busy          (det_busy),
        .abandoned     (det_abandoned),
        .bwd_active    (det_bwd_active),
        .bwd_next_addr (det_bwd_next_addr),
        .sym_rd_en     (det_sym_rd_en),
        .sym_rd_addr   (det_sym_rd_addr),
        .sym_rd_data   (det_sym_rd_data),
        .xdd_rd_en     (det_xdd_rd_en),
        .xdd_rd_addr   (det_xdd_rd_addr),
        .xdd_rd_data   (det_xdd_rd_data),
        .dex_wr_en     (det_dex_wr_en),
        .dex_wr_addr   (det_dex_wr_addr),
        .dex_wr_data   (det_dex_wr_data),
        .fmd_en        (det_fmd_en),
        .fmd_we        (det_fmd_we),
        .fmd_addr      (det_fmd_addr),
        .fmd_wdata     (det_fmd_wdata),
        .fmd_rdata     (det_fmd_rdata)
    );

    // ----------------------------------------------------------------------
    // Decoder
    // ----------------------------------------------------------------------

    wire        dec_dex_rd_en;
    wire [8:0]  dec_dex_rd_addr;
    wire [31:0] dec_dex_rd_data;
    wire [8:0]  dec_xdi_rd_addr;
    wire [31:0] dec_xdi_rd_data;
    wire [8:0]  dec_xdi_wr_addr;
    wire [31:0] dec_xdi_wr_data;
    wire        dec_xdd_wr_en;
    wire [8:0]  dec_xdd_wr_addr;
    wire [31:0] dec_xdd_wr_data;
    wire [31:0] dec_xdd_wr_mask;
    wire        dec_xdd_rd_en;
    wire [8:0]  dec_xdd_rd_addr;
    wire [31:0] dec_xdd_rd_data;
    wire        dec_fmc_en;
    wire        dec_fmc_we;
    wire [8:0]  dec_fmc_addr;
    wire [63:0] dec_fmc_wdata;
    wire [63:0] dec_fmc_rdata;
    wire        ro_valid;
    wire [31:0] ro_data;
    wire        ro_sob;
    wire        ro_ready;

    decoder u_decoder (
        .clk         (dec_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start       (dec_start),
        .ctx         (dec_ctx),
        .cfg_n       (dec_n),
        .cfg_p0      (dec_p0),
        .cfg_p1      (dec_p1),
        .cfg_p2      (dec_p2),
        .cfg_p3      (dec_p3),
        .first_iter  (dec_first_iter),
        .final_iter  (dec_final_iter),
        .busy        (dec_busy),
        .low_count   (dec_low_count),
        .dex_rd_en   (dec_dex_rd_en),
        .dex_rd_addr (dec_dex_rd_addr),
        .dex_rd_data (dec_dex_rd_data),
        .xdi_rd_addr (dec_xdi_rd_addr),
        .xdi_rd_data (dec_xdi_rd_data),
        .xdi_wr_addr (dec_xdi_wr_addr),
        .xdi_wr_data (dec_xdi_wr_data),
        .xdd_wr_en   (dec_xdd_wr_en),
        .xdd_wr_addr (dec_xdd_wr_addr),
        .xdd_wr_data (dec_xdd_wr_data),
        .xdd_wr_mask (dec_xdd_wr_mask),
        .xdd_rd_en   (dec_xdd_rd_en),
        .xdd_rd_addr (dec_xdd_rd_addr),
        .xdd_rd_data (dec_xdd_rd_data),
        .fmc_en      (dec_fmc_en),
        .fmc_we      (dec_fmc_we),
        .fmc_addr    (dec_fmc_addr),
        .fmc_wdata   (dec_fmc_wdata),
        .fmc_rdata   (dec_fmc_rdata),
        .ro_valid    (ro_valid),
        .ro_data     (ro_data),
        .ro_sob      (ro_sob),
        .ro_ready    (ro_ready)
    );

    // ----------------------------------------------------------------------
    // Bank switch and memories
    // ----------------------------------------------------------------------

    wire [1:0]  sym_men;
    wire [1:0]  sym_wen;
    wire [1:0]  sym_ren;
    wire [8:0]  sym0_addr;
    wire [8:0]  sym1_addr;
    wire [31:0] sym_din;
    wire [31:0] sym0_dout;
    wire [31:0] sym1_dout;
    wire [1:0]  dex_men;
    wire [1:0]  dex_wen;
    wire [1:0]  dex_ren;
    wire [8:0]  dex0_addr;
    wire [8:0]  dex1_addr;
    wire [31:0] dex_din;
    wire [31:0] dex0_dout;
    wire [31:0] dex1_dout;
    wire [1:0]  xdd_men;
    wire [1:0]  xdd_wen;
    wire [1:0]  xdd_ren;
    wire [8:0]  xdd0_addr;
    wire [8:0]  xdd1_addr;
    wire [31:0] xdd_din;
    wire [31:0] xdd_bm;
    wire [31:0] xdd0_dout;
    wire [31:0] xdd1_dout;
    wire [1:0]  xdi_rd_en;
    wire [8:0]  xdi_rd_addr;
    wire [31:0] xdi0_dout;
    wire [31:0] xdi1_dout;
    wire [1:0]  xdi_wr_en;
    wire [8:0]  xdi_wr_addr;
    wire [31:0] xdi_din;
    wire        fmd_men;
    wire        fmd_wen;
    wire        fmd_ren;
    wire [8:0]  fmd_addr;
    wire [63:0] fmd_din;
    wire [63:0] fmd_dout;
    wire        fmc_men;
    wire        fmc_wen;
    wire        fmc_ren;
    wire [8:0]  fmc_addr;
    wire [63:0] fmc_din;
    wire [63:0] fmc_dout;

    bank_switch u_bank_switch (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .det_active       (det_active),
        .det_ctx          (det_ctx),
        .dec_active       (dec_active),
        .dec_ctx          (dec_ctx),
        .ing_sym_wr_en    (ing_sym_wr_en),
        .ing_sym_wr_ctx   (ing_sym_wr_ctx),
        .ing_sym_wr_addr  (ing_sym_wr_addr),
        .ing_sym_wr_data  (ing_sym_wr_data),
        .ing_sym_wr_ready (ing_sym_wr_ready),
        .det_sym_rd_en    (det_sym_rd_en),
        .det_sym_rd_addr  (det_sym_rd_addr),
        .det_sym_rd_data  (det_sym_rd_data),
        .det_xdd_rd_en    (det_xdd_rd_en),
        .det_xdd_rd_addr  (det_xdd_rd_addr),
        .det_xdd_rd_data  (det_xdd_rd_data),
        .det_dex_wr_en    (det_dex_wr_en),
        .det_dex_wr_addr  (det_dex_wr_addr),
        .det_dex_wr_data  (det_dex_wr_data),
        .det_fmd_en       (det_fmd_en),
        .det_fmd_we       (det_fmd_we),
        .det_fmd_addr     (det_fmd_addr),
        .det_fmd_wdata    (det_fmd_wdata),
        .det_fmd_rdata    (det_fmd_rdata),
        .dec_dex_rd_en    (dec_dex_rd_en),
        .dec_dex_rd_addr  (dec_dex_rd_addr),
        .dec_dex_rd_data  (dec_dex_rd_data),
        .dec_xdi_rd_addr  (dec_xdi_rd_addr),
        .dec_xdi_rd_data  (dec_xdi_rd_data),
        .dec_xdi_wr_addr  (dec_xdi_wr_addr),
        .dec_xdi_wr_data  (dec_xdi_wr_data),
        .dec_xdd_wr_en    (dec_xdd_wr_en),
        .dec_xdd_wr_addr  (dec_xdd_wr_addr),
        .dec_xdd_wr_data  (dec_xdd_wr_data),
        .dec_xdd_wr_mask  (dec_xdd_wr_mask),
        .dec_xdd_rd_en    (dec_xdd_rd_en),
        .dec_xdd_rd_addr  (dec_xdd_rd_addr),
        .dec_xdd_rd_data  (dec_xdd_rd_data),
        .dec_fmc_en       (dec_fmc_en),
        .dec_fmc_we       (dec_fmc_we),
        .dec_fmc_addr     (dec_fmc_addr),
        .dec_fmc_wdata    (dec_fmc_wdata),
        .dec_fmc_rdata    (dec_fmc_rdata),
        .sym_men          (sym_men),
        .sym_wen          (sym_wen),
        .sym_ren          (sym_ren),
        .sym0_addr        (sym0_addr),
        .sym1_addr        (sym1_addr),
        .sym_din          (sym_din),
        .sym0_dout        (sym0_dout),
        .sym1_dout        (sym1_dout),
        .dex_men          (dex_men),
        .dex_wen          (dex_wen),
        .dex_ren          (dex_ren),
        .dex0_addr        (dex0_addr),
        .dex1_addr        (dex1_addr),
        .dex_din          (dex_din),
        .dex0_dout        (dex0_dout),
        .dex1_dout        (dex1_dout),
        .xdd_men          (xdd_men),
        .xdd_wen          (xdd_wen),
        .xdd_ren          (xdd_ren),
        .xdd0_addr        (xdd0_addr),
        .xdd1_addr        (xdd1_addr),
        .xdd_din          (xdd_din),
        .xdd_bm           (xdd_bm),
        .xdd0_dout        (xdd0_dout),
        .xdd1_dout        (xdd1_dout),
        .xdi_rd_en        (xdi_rd_en),
        .xdi_rd_addr      (xdi_rd_addr),
        .xdi0_dout        (xdi0_dout),
        .xdi1_dout        (xdi1_dout),
        .xdi_wr_en        (xdi_wr_en),
        .xdi_wr_addr      (xdi_wr_addr),
        .xdi_din          (xdi_din),
        .fmd_men          (fmd_men),
        .fmd_wen          (fmd_wen),
        .fmd_ren          (fmd_ren),
        .fmd_addr         (fmd_addr),
        .fmd_din          (fmd_din),
        .fmd_dout         (fmd_dout),
        .fmc_men          (fmc_men),
        .fmc_wen          (fmc_wen),
        .fmc_ren          (fmc_ren),
        .fmc_addr         (fmc_addr),
        .fmc_din          (fmc_din),
        .fmc_dout         (fmc_dout)
    );

    // Only the XDD banks write under a mask
    sram_sp_512x32 u_sym0 (
        .clk  (clk_core),
        .men  (sym_men[0]),
        .wen  (sym_wen[0]),
        .ren  (sym_ren[0]),
        .addr (sym0_addr),
        .din  (sym_din),
        .bm   ({32{1'b1}}),
        .dout (sym0_dout)
    );

    sram_sp_512x32 u_sym1 (
        .clk  (clk_core),
        .men  (sym_men[1]),
        .wen  (sym_wen[1]),
        .ren  (sym_ren[1]),
        .addr (sym1_addr),
        .din  (sym_din),
        .bm   ({32{1'b1}}),
        .dout (sym1_dout)
    );

    sram_sp_512x32 u_dex0 (
        .clk  (clk_core),
        .men  (dex_men[0]),
        .wen  (dex_wen[0]),
        .ren  (dex_ren[0]),
        .addr (dex0_addr),
        .din  (dex_din),
        .bm   ({32{1'b1}}),
        .dout (dex0_dout)
    );

    sram_sp_512x32 u_dex1 (
        .clk  (clk_core),
        .men  (dex_men[1]),
        .wen  (dex_wen[1]),
        .ren  (dex_ren[1]),
        .addr (dex1_addr),
        .din  (dex_din),
        .bm   ({32{1'b1}}),
        .dout (dex1_dout)
    );

    sram_sp_512x32 u_xdd0 (
        .clk  (clk_core),
        .men  (xdd_men[0]),
        .wen  (xdd_wen[0]),
        .ren  (xdd_ren[0]),
        .addr (xdd0_addr),
        .din  (xdd_din),
        .bm   (xdd_bm),
        .dout (xdd0_dout)
    );

    sram_sp_512x32 u_xdd1 (
        .clk  (clk_core),
        .men  (xdd_men[1]),
        .wen  (xdd_wen[1]),
        .ren  (xdd_ren[1]),
        .addr (xdd1_addr),
        .din  (xdd_din),
        .bm   (xdd_bm),
        .dout (xdd1_dout)
    );

    sram_tp_512x32 u_xdi0 (
        .a_clk  (clk_core),
        .a_men  (xdi_rd_en[0]),
        .a_ren  (xdi_rd_en[0]),
        .a_addr (xdi_rd_addr),
        .a_dout (xdi0_dout),
        .b_clk  (clk_core),
        .b_men  (xdi_wr_en[0]),
        .b_wen  (xdi_wr_en[0]),
        .b_addr (xdi_wr_addr),
        .b_din  (xdi_din),
        .b_bm   ({32{1'b1}})
    );

    sram_tp_512x32 u_xdi1 (
        .a_clk  (clk_core),
        .a_men  (xdi_rd_en[1]),
        .a_ren  (xdi_rd_en[1]),
        .a_addr (xdi_rd_addr),
        .a_dout (xdi1_dout),
        .b_clk  (clk_core),
        .b_men  (xdi_wr_en[1]),
        .b_wen  (xdi_wr_en[1]),
        .b_addr (xdi_wr_addr),
        .b_din  (xdi_din),
        .b_bm   ({32{1'b1}})
    );

    sram_sp_512x64 u_fmd (
        .clk  (clk_core),
        .men  (fmd_men),
        .wen  (fmd_wen),
        .ren  (fmd_ren),
        .addr (fmd_addr),
        .din  (fmd_din),
        .bm   ({64{1'b1}}),
        .dout (fmd_dout)
    );

    sram_sp_512x64 u_fmc (
        .clk  (clk_core),
        .men  (fmc_men),
        .wen  (fmc_wen),
        .ren  (fmc_ren),
        .addr (fmc_addr),
        .din  (fmc_din),
        .bm   ({64{1'b1}}),
        .dout (fmc_dout)
    );

    // ----------------------------------------------------------------------
    // Output path
    // ----------------------------------------------------------------------

    out_path u_out_path (
        .clk_core   (clk_core),
        .rst_core_n (core_rst_n),
        .clk_sw     (clk_sw),
        .rst_sw_n   (sw_rst_n),
        .scan_en    (scan_en),
        .dp_valid   (ro_valid),
        .dp_data    (ro_data),
        .dp_sob     (ro_sob),
        .dp_ready   (ro_ready),
        .sp_valid   (sp_valid),
        .sp_data    (sp_data),
        .sp_sob     (sp_sob),
        .sp_ready   (sp_ready),
        .dec_data   (dec_data),
        .dec_valid  (dec_valid),
        .dec_sob    (dec_sob),
        .dec_status (dec_status),
        .dec_ready  (dec_ready)
    );

endmodule
