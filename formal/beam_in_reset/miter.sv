// Miter of beam_in against a mutant

`include "defines.svh"

module miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  beam_ast_i,
    input  wire [15:0]  beam_ast_q,
    input  wire [15:0]  beam_ref_i,
    input  wire [15:0]  beam_ref_q,
    input  wire [7:0]   beam_chan,
    input  wire         beam_valid,
    input  wire         beam_sof,
    input  wire         access_strobe,
    input  wire         access_write,
    input  wire [9:0]   access_word,
    input  wire [31:0]  access_wdata
);

    // Core ready and the masks come from the slice's own register file and sweep
    wire         core_ready;
    wire         sweep_busy;
    wire         init_cmd;
    wire [255:0] bypass_mask;
    wire [255:0] freeze_mask;
    wire         freeze_all;
    wire         sweep_write;
    wire [7:0]   sweep_addr;

    state_init u_state_init (
        .clk         (clk),
        .rst_n       (rst_n),
        .init_cmd    (init_cmd),
        .sweep_busy  (sweep_busy),
        .sweep_write (sweep_write),
        .sweep_addr  (sweep_addr)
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
        .cfg_k           (),
        .cfg_delta       (),
        .cfg_floor       (),
        .init_cmd        (init_cmd),
        .bypass_mask     (bypass_mask),
        .freeze_mask     (freeze_mask),
        .freeze_all      (freeze_all)
    );

    // Both units on the same inputs
    wire [88:0] out_original;
    wire [88:0] out_mutant;

    beam_in original (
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
        .sof_taken   (out_original[0]),
        .smp_valid   (out_original[1]),
        .smp_grant   (out_original[2]),
        .smp_chan    (out_original[10:3]),
        .smp_ast_i   (out_original[26:11]),
        .smp_ast_q   (out_original[42:27]),
        .smp_ref_i   (out_original[58:43]),
        .smp_ref_q   (out_original[74:59]),
        .smp_gap     (out_original[75]),
        .smp_bypass  (out_original[76]),
        .smp_freeze  (out_original[77])
    );

    beam_in_mutant mutant (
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
        .sof_taken   (out_mutant[0]),
        .smp_valid   (out_mutant[1]),
        .smp_grant   (out_mutant[2]),
        .smp_chan    (out_mutant[10:3]),
        .smp_ast_i   (out_mutant[26:11]),
        .smp_ast_q   (out_mutant[42:27]),
        .smp_ref_i   (out_mutant[58:43]),
        .smp_ref_q   (out_mutant[74:59]),
        .smp_gap     (out_mutant[75]),
        .smp_bypass  (out_mutant[76]),
        .smp_freeze  (out_mutant[77])
    );

    assign out_original[88:78] = 11'd0;
    assign out_mutant[88:78] = 11'd0;

`include "state_match.svh"

    // Count the cycles since the core reset ended
    reg       first = 1'b1;
    reg [8:0] since_reset;

    always @(posedge clk) begin
        first <= 1'b0;
        if (!rst_n)
            since_reset <= 9'd0;
        else if (since_reset != 9'd300)
            since_reset <= since_reset + 9'd1;
    end

    // Entry that the mutant may leave live through a reset
    wire live_original = original.recent[`ENTRY].live;
    wire live_mutant = mutant.recent[`ENTRY].live;
    wire [5:0] age_original = original.recent[`ENTRY].age;
    wire [5:0] age_mutant = mutant.recent[`ENTRY].age;
    wire stale = live_mutant && !live_original;

    // Step the clock every solver step, and change the inputs only at its rising edge
    wire         step_first;
    wire [255:0] was;

    formal_past u_past (
        .now   ({136'd0, clk, rst_n, beam_ast_i, beam_ast_q, beam_ref_i, beam_ref_q, beam_chan, beam_valid,
                 beam_sof, access_strobe, access_write, access_word, access_wdata}),
        .was   (was),
        .first (step_first)
    );

    wire clk_was = was[119];

    always @* begin
        if (step_first) begin
            assume (!clk);
        end else begin
            assume (clk == !clk_was);
            if (!clk)
                assume ({rst_n, beam_ast_i, beam_ast_q, beam_ref_i, beam_ref_q, beam_chan, beam_valid,
                         beam_sof, access_strobe, access_write, access_word, access_wdata} == was[118:0]);
        end
    end

    always @* begin
        if (first) begin
            // Start from a core reset, with every register but the mutated one equal
            assume (!rst_n);
            assume (state_equal);
            assume (since_reset == 9'd0);
        end else begin
            assert (out_original == out_mutant);
            assert (state_equal);
            assert (since_reset <= 9'd300);

            // Sweep after a core reset: 256 words, one a cycle
            if (rst_n && since_reset < 9'd256)
                assert (sweep_busy && u_state_init.active && u_state_init.drain == 4'd0
                        && u_state_init.addr == since_reset[7:0]);

            // A stale entry ages out while the sweep holds core_ready low
            if (rst_n && stale)
                assert (age_original == 6'd0 && age_mutant == since_reset[5:0] && since_reset < 9'd64);
            if (rst_n && !stale)
                assert (live_mutant == live_original && age_mutant == age_original);
        end
    end

endmodule
