// Edge at which a FLOORED count becomes visible to a read

module harness (
    input wire         clk,
    input wire         hclk,
    input wire         ahb_resetn,
    input wire         core_request,
    input wire         core_write,
    input wire [9:0]   core_word,
    input wire [31:0]  ahb_wdata,
    input wire         smp_valid,
    input wire         smp_grant,
    input wire [7:0]   smp_chan,
    input wire [15:0]  smp_ast_i,
    input wire [15:0]  smp_ast_q,
    input wire [15:0]  smp_ref_i,
    input wire [15:0]  smp_ref_q,
    input wire         smp_gap,
    input wire         smp_bypass,
    input wire         smp_freeze,
    input wire [15:0]  str_sin,
    input wire [15:0]  str_cos,
    input wire [1:0]   str_coarse,
    input wire [127:0] hist_rdata,
    input wire [127:0] wgt_rdata,
    input wire [255:0] pmat_rdata,
    input wire         skip_event,
    input wire         bank_active,
    input wire [1:0]   bank_ready,
    input wire         swap_pending,
    input wire [31:0]  coef_rdata
);

    wire [3:0]  cfg_k;
    wire [22:0] cfg_delta;
    wire [22:0] cfg_floor;
    wire        init_cmd;
    wire        sweep_busy;
    wire        neg_alpha_event;
    wire        floor_event;
    wire        pmat_en;
    wire        pmat_we;
    wire        core_ready;
    wire        access_strobe;
    wire        access_write;
    wire [9:0]  access_word;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;
    wire        access_error;

    // Core reset held off, so that every register starts from any value
    update_seq u_update_seq (
        .clk             (clk),
        .rst_n           (1'b1),
        .scan_en         (1'b0),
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
        .res_valid       (),
        .res_i           (),
        .res_q           (),
        .sweep_busy      (sweep_busy),
        .neg_alpha_event (neg_alpha_event),
        .floor_event     (floor_event),
        .hist_en         (),
        .hist_we         (),
        .hist_addr       (),
        .hist_wdata      (),
        .hist_rdata      (hist_rdata),
        .wgt_en          (),
        .wgt_we          (),
        .wgt_addr        (),
        .wgt_wdata       (),
        .wgt_rdata       (wgt_rdata),
        .pmat_en         (pmat_en),
        .pmat_we         (pmat_we),
        .pmat_addr       (),
        .pmat_wdata      (),
        .pmat_rdata      (pmat_rdata)
    );

    ahb_bridge u_ahb_bridge (
        .hclk            (hclk),
        .ahb_resetn      (ahb_resetn),
        .scan_en         (1'b0),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_word       (core_word),
        .ahb_wdata       (ahb_wdata),
        .core_done       (),
        .core_error      (),
        .core_rdata      (),
        .core_ready_sync (),
        .core_alive_sync (),
        .clk             (clk),
        .rst_n           (1'b1),
        .core_ready      (core_ready),
        .access_strobe   (access_strobe),
        .access_write    (access_write),
        .access_word     (access_word),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .access_error    (access_error)
    );

    reg_file u_reg_file (
        .clk             (clk),
        .rst_n           (1'b1),
        .scan_en         (1'b0),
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
        .coef_write      (),
        .commit_write    (),
        .coef_bank       (),
        .coef_index      (),
        .cfg_k           (cfg_k),
        .cfg_delta       (cfg_delta),
        .cfg_floor       (cfg_floor),
        .init_cmd        (init_cmd),
        .bypass_mask     (),
        .freeze_mask     ()
    );

    // Toggle clk at every solver step, with hclk free
    wire         first;
    wire [255:0] was;

    formal_past u_past (
        .now   ({255'd0, clk}),
        .was   (was),
        .first (first)
    );

    always @* begin
        if (first)
            assume (!clk);
        else
            assume (clk == !was[0]);
    end

    // Cycles are named by the clk edge that ends them. The write-back cycle
    // of an update ends at edge E (pmat_write), its matrix word is written
    // to the SRAM at E + 1, and the count must include it from E + 1 on. A
    // read is performed at edge W when access_strobe is 1 in the cycle that
    // ends at W, and the bridge takes the read data at W. The read must see
    // the write-backs counted at W - 1 and before.
    localparam integer WC_AGE = u_update_seq.WC_AGE;

    wire floored_writeback = u_update_seq.pmat_write && !u_update_seq.rec_neg[WC_AGE]
                             && (|u_update_seq.p_floored);
    wire floored_read = access_strobe && !access_error && access_word == 10'h010;

    reg  [1:0]  edges = 2'd0;
    reg         sram_write;
    reg  [31:0] counted;
    reg  [31:0] counted_before;
    reg         read_done;

    // Count every floored write-back at its SRAM write
    always @(posedge clk) begin
        edges <= (edges == 2'd2) ? 2'd2 : edges + 2'd1;
        sram_write <= floored_writeback;
        counted <= counted + {31'd0, sram_write};
        counted_before <= counted;
        read_done <= floored_read;
    end

    always @* begin
        // Start the count from the counter's value after the first edge
        if (edges == 2'd1)
            assume (counted == u_reg_file.floored);

        if (edges != 2'd0) begin
            // Check that the word goes to the SRAM at the edge that ends this cycle
            if (sram_write)
                assert (pmat_en && pmat_we);

            // Check the counter against the write-backs written at this edge and before
            assert (u_reg_file.floored == counted);
        end

        // Check the read performed at the last edge against the count one edge earlier
        if (edges == 2'd2 && read_done)
            assert (u_ahb_bridge.result_rdata == counted_before);
    end

endmodule
