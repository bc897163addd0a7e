// RFI subtractor slice

module rfi_slice #(
    parameter LANES = 8
) (
    input  wire [15:0]  beam_ast_i,
    input  wire [15:0]  beam_ast_q,
    input  wire [15:0]  beam_ref_i,
    input  wire [15:0]  beam_ref_q,
    input  wire [7:0]   beam_chan,
    input  wire         beam_valid,
    input  wire         beam_sof,
    input  wire [129:0] beamlet_in,
    output wire [15:0]  clean_i,
    output wire [15:0]  clean_q,
    output wire [7:0]   clean_chan,
    output wire         clean_valid,
    output wire         clean_flag,
    output wire [129:0] beamlet_out,
    input  wire         epoch,
    input  wire         ahb_sel,
    input  wire [11:0]  ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [2:0]   ahb_burst,
    input  wire [3:0]   ahb_prot,
    input  wire         ahb_mastlock,
    input  wire         ahb_ready,
    input  wire [31:0]  ahb_wdata,
    input  wire         ahb_resetn,
    output wire [31:0]  ahb_rdata,
    output wire         ahb_readyout,
    output wire         ahb_resp,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam II = (LANES == 6) ? 16 : (LANES == 7) ? 13 : 12;
    localparam CHANNELS = (LANES == 6) ? 192 : 256;

    // Stop elaboration for an unsupported lane count
    generate
        if (LANES < 6 || LANES > 8) begin : lanes_check
            rfi_slice_lanes_must_be_6_7_or_8 u_stop ();
        end
    endgenerate

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // Core reset
    wire core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Beam port
    wire         core_ready;
    wire         sweep_busy;
    wire [255:0] bypass_mask;
    wire [255:0] freeze_mask;
    wire         freeze_all;
    wire         sof_taken;
    wire         smp_valid;
    wire         smp_grant;
    wire [7:0]   smp_chan;
    wire [15:0]  smp_ast_i;
    wire [15:0]  smp_ast_q;
    wire [15:0]  smp_ref_i;
    wire [15:0]  smp_ref_q;
    wire         smp_gap;
    wire         smp_bypass;
    wire         smp_freeze;

    beam_in #(
        .II       (II),
        .CHANNELS (CHANNELS)
    ) u_beam_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .beam_ast_i  (beam_ast_i),
        .beam_ast_q  (beam_ast_q),
        .beam_ref_i  (beam_ref_i),
        .beam_ref_q  (beam_ref_q),
        .beam_chan   (beam_chan),
        .beam_valid  (beam_valid),
        .beam_sof    (beam_sof),
        .core_ready  (core_ready),
        .sweep_busy  (sweep_busy),
        .bypass_mask (bypass_mask),
        .freeze_mask (freeze_mask),
        .freeze_all  (freeze_all),
        .sof_taken   (sof_taken),
        .smp_valid   (smp_valid),
        .smp_grant   (smp_grant),
        .smp_chan    (smp_chan),
        .smp_ast_i   (smp_ast_i),
        .smp_ast_q   (smp_ast_q),
        .smp_ref_i   (smp_ref_i),
        .smp_ref_q   (smp_ref_q),
        .smp_gap     (smp_gap),
        .smp_bypass  (smp_bypass),
        .smp_freeze  (smp_freeze)
    );

    // Steering
    wire        coef_write;
    wire        commit_write;
    wire        coef_bank;
    wire [2:0]  coef_index;
    wire [31:0] coef_rdata;
    wire [31:0] access_wdata;
    wire        bank_active;
    wire [1:0]  bank_ready;
    wire        swap_pending;
    wire        skip_event;
    wire [15:0] str_sin;
    wire [15:0] str_cos;
    wire [1:0]  str_coarse;

    steering u_steering (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .epoch        (epoch),
        .sof_taken    (sof_taken),
        .smp_chan     (smp_chan),
        .coef_write   (coef_write),
        .commit_write (commit_write),
        .coef_bank    (coef_bank),
        .coef_index   (coef_index),
        .coef_wdata   (access_wdata),
        .coef_rdata   (coef_rdata),
        .bank_active  (bank_active),
        .bank_ready   (bank_ready),
        .swap_pending (swap_pending),
        .skip_event   (skip_event),
        .str_sin      (str_sin),
        .str_cos      (str_cos),
        .str_coarse   (str_coarse)
    );

    // Update and filter
    wire [3:0]   cfg_k;
    wire [22:0]  cfg_delta;
    wire [22:0]  cfg_floor;
    wire         init_cmd;
    wire         res_valid;
    wire [15:0]  res_i;
    wire [15:0]  res_q;
    wire         neg_alpha_event;
    wire         floor_event;
`ifdef RFI_SRAM512
    wire         hist_en;
    wire         hist_we;
    wire [8:0]   hist_addr;
    wire [63:0]  hist_wdata;
    wire [63:0]  hist_pin;
    wire [63:0]  hist_first;
    wire         wgt_en;
    wire         wgt_we;
    wire [8:0]   wgt_addr;
    wire [63:0]  wgt_wdata;
    wire [63:0]  wgt_pin;
    wire [63:0]  wgt_first;
    wire         pmat_en;
    wire         pmat_we;
    wire [8:0]   pmat_addr;
    wire [127:0] pmat_wdata;
    wire [127:0] pmat_pin;
    wire [127:0] pmat_first;
`else
    wire         hist_en;
    wire         hist_we;
    wire [7:0]   hist_addr;
    wire [127:0] hist_wdata;
    wire [127:0] hist_rdata;
    wire         wgt_en;
    wire         wgt_we;
    wire [7:0]   wgt_addr;
    wire [127:0] wgt_wdata;
    wire [127:0] wgt_rdata;
    wire         pmat_en;
    wire         pmat_we;
    wire [7:0]   pmat_addr;
    wire [255:0] pmat_wdata;
    wire [255:0] pmat_rdata;
`endif

    update_seq #(
        .LANES (LANES)
    ) u_update_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
`ifdef RFI_SRAM512
        .test_mode       (test_mode),
`endif
        .smp_valid       (smp_valid),
        .smp_grant       (smp_grant),
        .smp_chan        (smp_chan),
        .smp_ast_i       (smp_ast_i),
        .smp_ast_q       (smp_ast_q),
        .smp_ref_i       (smp_ref_i),
        .smp_ref_q       (smp_ref_q),
        .smp_gap         (smp_gap),
        .smp_bypass      (smp_bypass),
        .smp_freeze      (smp_freeze),
        .str_sin         (str_sin),
        .str_cos         (str_cos),
        .str_coarse      (str_coarse),
        .cfg_k           (cfg_k),
        .cfg_delta       (cfg_delta),
        .cfg_floor       (cfg_floor),
        .init_cmd        (init_cmd),
        .res_valid       (res_valid),
        .res_i           (res_i),
        .res_q           (res_q),
        .sweep_busy      (sweep_busy),
        .neg_alpha_event (neg_alpha_event),
        .floor_event     (floor_event),
`ifdef RFI_SRAM512
        .hist_en         (hist_en),
        .hist_we         (hist_we),
        .hist_addr       (hist_addr),
        .hist_wdata      (hist_wdata),
        .hist_pin        (hist_pin),
        .hist_first      (hist_first),
        .wgt_en          (wgt_en),
        .wgt_we          (wgt_we),
        .wgt_addr        (wgt_addr),
        .wgt_wdata       (wgt_wdata),
        .wgt_pin         (wgt_pin),
        .wgt_first       (wgt_first),
        .pmat_en         (pmat_en),
        .pmat_we         (pmat_we),
        .pmat_addr       (pmat_addr),
        .pmat_wdata      (pmat_wdata),
        .pmat_pin        (pmat_pin),
        .pmat_first      (pmat_first)
`else
        .hist_en         (hist_en),
        .hist_we         (hist_we),
        .hist_addr       (hist_addr),
        .hist_wdata      (hist_wdata),
        .hist_rdata      (hist_rdata),
        .wgt_en          (wgt_en),
        .wgt_we          (wgt_we),
        .wgt_addr        (wgt_addr),
        .wgt_wdata       (wgt_wdata),
        .wgt_rdata       (wgt_rdata),
        .pmat_en         (pmat_en),
        .pmat_we         (pmat_we),
        .pmat_addr       (pmat_addr),
        .pmat_wdata      (pmat_wdata),
        .pmat_rdata      (pmat_rdata)
`endif
    );

`ifdef RFI_SRAM512
    // History, two words for each channel
    sram_512x64 u_hist (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .en          (hist_en),
        .we          (hist_we),
        .addr        (hist_addr),
        .wdata       (hist_wdata),
        .rdata       (hist_pin),
        .rdata_first (hist_first)
    );

    // Matrix, two words for each channel in each half
    sram_512x64 u_pmat0 (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .en          (pmat_en),
        .we          (pmat_we),
        .addr        (pmat_addr),
        .wdata       (pmat_wdata[63:0]),
        .rdata       (pmat_pin[63:0]),
        .rdata_first (pmat_first[63:0])
    );

    sram_512x64 u_pmat1 (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .en          (pmat_en),
        .we          (pmat_we),
        .addr        (pmat_addr),
        .wdata       (pmat_wdata[127:64]),
        .rdata       (pmat_pin[127:64]),
        .rdata_first (pmat_first[127:64])
    );

    // Weights and fill count, two words for each channel
    sram_512x64 u_wgt (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .en          (wgt_en),
        .we          (wgt_we),
        .addr        (wgt_addr),
        .wdata       (wgt_wdata),
        .rdata       (wgt_pin),
        .rdata_first (wgt_first)
    );
`else
    // History memories
    sram_256x64 u_hist0 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (hist_en),
        .we        (hist_we),
        .addr      (hist_addr),
        .wdata     (hist_wdata[63:0]),
        .rdata     (hist_rdata[63:0])
    );

    sram_256x64 u_hist1 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (hist_en),
        .we        (hist_we),
        .addr      (hist_addr),
        .wdata     (hist_wdata[127:64]),
        .rdata     (hist_rdata[127:64])
    );

    // Matrix memories
    sram_256x64 u_pmat0 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (pmat_en),
        .we        (pmat_we),
        .addr      (pmat_addr),
        .wdata     (pmat_wdata[63:0]),
        .rdata     (pmat_rdata[63:0])
    );

    sram_256x64 u_pmat1 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (pmat_en),
        .we        (pmat_we),
        .addr      (pmat_addr),
        .wdata     (pmat_wdata[127:64]),
        .rdata     (pmat_rdata[127:64])
    );

    sram_256x64 u_pmat2 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (pmat_en),
        .we        (pmat_we),
        .addr      (pmat_addr),
        .wdata     (pmat_wdata[191:128]),
        .rdata     (pmat_rdata[191:128])
    );

    sram_256x64 u_pmat3 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (pmat_en),
        .we        (pmat_we),
        .addr      (pmat_addr),
        .wdata     (pmat_wdata[255:192]),
        .rdata     (pmat_rdata[255:192])
    );

    // Weight memories
    sram_256x64 u_wgt0 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (wgt_en),
        .we        (wgt_we),
        .addr      (wgt_addr),
        .wdata     (wgt_wdata[63:0]),
        .rdata     (wgt_rdata[63:0])
    );

    sram_256x64 u_wgt1 (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (wgt_en),
        .we        (wgt_we),
        .addr      (wgt_addr),
        .wdata     (wgt_wdata[127:64]),
        .rdata     (wgt_rdata[127:64])
    );

`endif

    // Cleaned output
    clean_out u_clean_out (
        .clk         (clk),
        .rst_n       (core_rst_n),
`ifdef RFI_SRAM512
        .scan_en     (scan_en),
`endif
        .smp_valid   (smp_valid),
        .smp_chan    (smp_chan),
        .smp_ast_i   (smp_ast_i),
        .smp_ast_q   (smp_ast_q),
        .res_valid   (res_valid),
        .res_i       (res_i),
        .res_q       (res_q),
        .clean_i     (clean_i),
        .clean_q     (clean_q),
        .clean_chan  (clean_chan),
        .clean_valid (clean_valid),
        .clean_flag  (clean_flag)
    );

    // Beamlet bus
    beamlet_pipe u_beamlet_pipe (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .beamlet_in  (beamlet_in),
        .beamlet_out (beamlet_out)
    );

    // Register port
    wire        core_ready_sync;
    wire        core_alive_sync;
    wire        core_request;
    wire        core_write;
    wire [9:0]  core_word;
    wire        core_done;
    wire        core_error;
    wire [31:0] core_rdata;
    wire        access_strobe;
    wire        access_write;
    wire [9:0]  access_word;
    wire [31:0] access_rdata;
    wire        access_error;

    ahb_slave u_ahb_slave (
        .hclk            (hclk),
        .ahb_resetn      (ahb_resetn),
        .scan_en         (scan_en),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_ready       (ahb_ready),
        .ahb_rdata       (ahb_rdata),
        .ahb_readyout    (ahb_readyout),
        .ahb_resp        (ahb_resp),
        .core_ready_sync (core_ready_sync),
        .core_alive_sync (core_alive_sync),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_word       (core_word),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata)
    );

    ahb_bridge u_ahb_bridge (
        .hclk            (hclk),
        .ahb_resetn      (ahb_resetn),
        .scan_en         (scan_en),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_word       (core_word),
        .ahb_wdata       (ahb_wdata),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata),
        .core_ready_sync (core_ready_sync),
        .core_alive_sync (core_alive_sync),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .core_ready      (core_ready),
        .access_strobe   (access_strobe),
        .access_write    (access_write),
        .access_word     (access_word),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .access_error    (access_error)
    );

    reg_file #(
        .LANES    (LANES),
        .II       (II),
        .CHANNELS (CHANNELS)
    ) u_reg_file (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .access_strobe   (access_strobe),
        .access_write    (access_write),
        .access_word     (access_word),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .access_error    (access_error),
        .sweep_busy      (sweep_busy),
        .core_ready      (core_ready),
        .sample_taken    (smp_valid),
        .sample_granted  (smp_grant),
        .skip_event      (skip_event),
        .neg_alpha_event (neg_alpha_event),
        .floor_event     (floor_event),
        .bank_active     (bank_active),
        .bank_ready      (bank_ready),
        .swap_pending    (swap_pending),
        .coef_rdata      (coef_rdata),
        .coef_write      (coef_write),
        .commit_write    (commit_write),
        .coef_bank       (coef_bank),
        .coef_index      (coef_index),
        .cfg_k           (cfg_k),
        .cfg_delta       (cfg_delta),
        .cfg_floor       (cfg_floor),
        .init_cmd        (init_cmd),
        .bypass_mask     (bypass_mask),
        .freeze_mask     (freeze_mask),
        .freeze_all      (freeze_all)
    );

endmodule
