// Miter of the saturation and floor of sum_tree against a mutant

module miter (
    input wire         clk,
    input wire         rst_n,
    input wire [3:0]   slot,
    input wire [2:0]   lane_valid,
    input wire [2:0]   w_valid,
    input wire [19:2]  og,
    input wire [287:0] prod,
    input wire [3:0]   cfg_k,
    input wire [23:0]  cfg_floor,
    input wire [3:0]   lead,
    input wire [215:0] p_old,
    input wire [119:0] w_old,
    input wire [15:0]  ast_i,
    input wire [15:0]  ast_q
);

    // Schedule tables as update_seq builds them, read from an instance that drives nothing
    update_seq u_tables (
        .clk        (1'b0),
        .rst_n      (1'b0),
        .scan_en    (1'b0),
        .smp_valid  (1'b0),
        .smp_grant  (1'b0),
        .smp_chan   (8'd0),
        .smp_ast_i  (16'd0),
        .smp_ast_q  (16'd0),
        .smp_ref_i  (16'd0),
        .smp_ref_q  (16'd0),
        .smp_gap    (1'b0),
        .smp_bypass (1'b0),
        .smp_freeze (1'b0),
        .str_sin    (16'd0),
        .str_cos    (16'd0),
        .str_coarse (2'd0),
        .cfg_k      (4'd0),
        .cfg_delta  (),
        .cfg_floor  (),
        .init_cmd   (1'b0),
        .hist_rdata (128'd0),
        .wgt_rdata  (128'd0),
        .pmat_rdata (256'd0)
    );

    localparam integer LANES = u_tables.SIZE;
    localparam integer II = u_tables.II;
    localparam integer WC = u_tables.WC;
    localparam integer OFFS = u_tables.OFFS;
    localparam [12*OFFS*20-1:0] ACC_TABLE = u_tables.ACC_TABLE;
    localparam [13*16-1:0] MERGE_TABLE = u_tables.MERGE_TABLE;
    localparam [9*8-1:0] DIV_TABLE = u_tables.DIV_TABLE;

    wire [648:0] out_original;
    wire [648:0] out_mutant;

    sum_tree #(
        .LANES       (LANES),
        .II          (II),
        .WC          (WC),
        .OFFS        (OFFS),
        .ACC_TABLE   (ACC_TABLE),
        .MERGE_TABLE (MERGE_TABLE),
        .DIV_TABLE   (DIV_TABLE)
    ) original (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot       (slot),
        .lane_valid (lane_valid),
        .w_valid    (w_valid),
        .og         (og),
        .prod       (prod),
        .cfg_k      (cfg_k),
        .cfg_floor  (cfg_floor),
        .lead       (lead),
        .p_old      (p_old),
        .w_old      (w_old),
        .ast_i      (ast_i),
        .ast_q      (ast_q),
        .pi_comb    (out_original[101:0]),
        .k_comb     (out_original[203:102]),
        .v          (out_original[241:204]),
        .v_start    (out_original[242]),
        .rot_i      (out_original[258:243]),
        .rot_q      (out_original[274:259]),
        .res_i      (out_original[290:275]),
        .res_q      (out_original[306:291]),
        .w_new      (out_original[426:307]),
        .w_load     (out_original[429:427]),
        .p_final    (out_original[645:430]),
        .floored    (out_original[648:646])
    );

    sum_tree_mutant #(
        .LANES       (LANES),
        .II          (II),
        .WC          (WC),
        .OFFS        (OFFS),
        .ACC_TABLE   (ACC_TABLE),
        .MERGE_TABLE (MERGE_TABLE),
        .DIV_TABLE   (DIV_TABLE)
    ) mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot       (slot),
        .lane_valid (lane_valid),
        .w_valid    (w_valid),
        .og         (og),
        .prod       (prod),
        .cfg_k      (cfg_k),
        .cfg_floor  (cfg_floor),
        .lead       (lead),
        .p_old      (p_old),
        .w_old      (w_old),
        .ast_i      (ast_i),
        .ast_q      (ast_q),
        .pi_comb    (out_mutant[101:0]),
        .k_comb     (out_mutant[203:102]),
        .v          (out_mutant[241:204]),
        .v_start    (out_mutant[242]),
        .rot_i      (out_mutant[258:243]),
        .rot_q      (out_mutant[274:259]),
        .res_i      (out_mutant[290:275]),
        .res_q      (out_mutant[306:291]),
        .w_new      (out_mutant[426:307]),
        .w_load     (out_mutant[429:427]),
        .p_final    (out_mutant[645:430]),
        .floored    (out_mutant[648:646])
    );

    // Compare the written terms and floor flags for any quotients and
    // floor. The script checks that the block behind t_use drives nothing
    // else, and cuts t_use free in both units.
    always @* begin
        assume (original.t_use == mutant.t_use);
        assert (out_original[648:430] == out_mutant[648:430]);
    end

endmodule
