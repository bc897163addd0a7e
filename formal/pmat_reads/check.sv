// Spacing of the pmat reads in update_seq

module check (
    input wire         clk,
    input wire         rst_n,
    input wire         smp_valid,
    input wire         smp_grant,
    input wire [7:0]   smp_chan,
    input wire         smp_gap,
    input wire         smp_bypass,
    input wire         smp_freeze,
    input wire [3:0]   cfg_k,
    input wire         init_cmd,
    input wire [127:0] hist_rdata,
    input wire [127:0] wgt_rdata,
    input wire [255:0] pmat_rdata
);

    wire pmat_en;
    wire pmat_we;

    update_seq u_update_seq (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .smp_valid       (smp_valid),
        .smp_grant       (smp_grant),
        .smp_chan        (smp_chan),
        .smp_ast_i       (16'd0),
        .smp_ast_q       (16'd0),
        .smp_ref_i       (16'd0),
        .smp_ref_q       (16'd0),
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
        .sweep_busy      (),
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
        .pmat_en         (pmat_en),
        .pmat_we         (pmat_we),
        .pmat_addr       (),
        .pmat_wdata      (),
        .pmat_rdata      (pmat_rdata)
    );

    // Read of the previous cycle
    reg first = 1'b1;
    reg read_last;

    always @(posedge clk) begin
        first <= 1'b0;
        read_last <= pmat_en & ~pmat_we;
    end

    always @* begin
        if (first)
            assume (!rst_n);
        else
            assert (!(read_last && pmat_en && !pmat_we));
    end

endmodule
