// Output path timing as the beam port and the register file drive it

module check (
    input wire         clk,
    input wire         rst_n,
    input wire [15:0]  beam_ast_i,
    input wire [15:0]  beam_ast_q,
    input wire [15:0]  beam_ref_i,
    input wire [15:0]  beam_ref_q,
    input wire [7:0]   beam_chan,
    input wire         beam_valid,
    input wire         beam_sof,
    input wire         access_strobe,
    input wire         access_write,
    input wire [9:0]   access_word,
    input wire [31:0]  access_wdata,
    input wire [127:0] hist_rdata,
    input wire [127:0] wgt_rdata,
    input wire [255:0] pmat_rdata
);

    wire         core_ready;
    wire         sweep_busy;
    wire         init_cmd;
    wire [3:0]   cfg_k;
    wire [255:0] bypass_mask;
    wire [255:0] freeze_mask;
    wire         freeze_all;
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

    beam_in u_beam_in (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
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
        .sof_taken   (),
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

    reg_file u_reg_file (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .access_strobe   (access_strobe),
        .access_write    (access_write),
        .access_word     (access_word),
        .access_wdata    (access_wdata),
        .access_rdata    (),
        .access_error    (),
        .sweep_busy      (sweep_busy),
        .core_ready      (core_ready),
        .sample_taken    (1'b0),
        .sample_granted  (1'b0),
        .skip_event      (1'b0),
        .neg_alpha_event (1'b0),
        .bank_active     (1'b0),
        .bank_ready      (2'd0),
        .swap_pending    (1'b0),
        .coef_rdata      (32'd0),
        .coef_write      (),
        .commit_write    (),
        .coef_bank       (),
        .coef_index      (),
        .cfg_k           (cfg_k),
        .cfg_delta       (),
        .cfg_floor       (),
        .init_cmd        (init_cmd),
        .bypass_mask     (bypass_mask),
        .freeze_mask     (freeze_mask),
        .freeze_all      (freeze_all)
    );

    update_seq u_update_seq (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .str_sin         (16'd0),
        .str_cos         (16'd0),
        .str_coarse      (2'd0),
        .cfg_k           (cfg_k),
        .cfg_delta       (),
        .cfg_floor       (),
        .init_cmd        (init_cmd),
        .res_valid       (),
        .res_i           (),
        .res_q           (),
        .sweep_busy      (sweep_busy),
        .neg_alpha_event (),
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
        .pmat_en         (),
        .pmat_we         (),
        .pmat_addr       (),
        .pmat_wdata      (),
        .pmat_rdata      (pmat_rdata)
    );

    wire [19:2] og = u_update_seq.og;
    wire [15:0] ast_q = u_update_seq.s_ast_q;
    wire [3:0]  hold = u_beam_in.hold_count;

    // Values of the previous cycle
    reg        first = 1'b1;
    reg [19:2] og_was;
    reg [15:0] ast_q_was;

    always @(posedge clk) begin
        first <= 1'b0;
        og_was <= og;
        ast_q_was <= ast_q;
    end

    integer n;
    integer m;
    always @* begin
        if (first) begin
            assume (!rst_n);
        end else begin
            // The register file keeps k between 4 and 15
            assert (cfg_k >= 4'd4);

            // og[n] is og[2] delayed by n - 2 cycles, or 0 after a core reset
            for (n = 3; n <= 19; n = n + 1)
                assert (og[n] == og_was[n-1] || !og[n]);

            // No two samples in the output path closer than II cycles
            for (n = 3; n <= 19; n = n + 1)
                for (m = n - 11; m < n; m = m + 1)
                    if (m >= 2)
                        assert (!(og[n] && og[m]));

            // The sample record changes only at the edge after og[2]
            if (!og_was[2])
                assert (ast_q == ast_q_was);

            // Spacing count of beam_in against the samples in the path
            if (smp_grant)
                assert (hold == 4'd11);
            for (n = 3; n <= 13; n = n + 1)
                if (og[n])
                    assert (hold == 4'd13 - n[3:0]);
        end
    end

endmodule
