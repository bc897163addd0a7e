// Miter of ahb_slave against a mutant

module miter (
    input wire        hclk,
    input wire        ahb_resetn,
    input wire        ahb_sel,
    input wire [11:0] ahb_addr,
    input wire [1:0]  ahb_trans,
    input wire        ahb_write,
    input wire [2:0]  ahb_size,
    input wire        ahb_ready,
    input wire        core_ready_sync,
    input wire        core_alive_sync,
    input wire        core_done,
    input wire        core_error,
    input wire [31:0] core_rdata
);

    wire [45:0] out_original;
    wire [45:0] out_mutant;

    ahb_slave original (
        .hclk            (hclk),
        .ahb_resetn      (ahb_resetn),
        .scan_en         (1'b0),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_ready       (ahb_ready),
        .ahb_rdata       (out_original[31:0]),
        .ahb_readyout    (out_original[32]),
        .ahb_resp        (out_original[33]),
        .core_ready_sync (core_ready_sync),
        .core_alive_sync (core_alive_sync),
        .core_request    (out_original[34]),
        .core_write      (out_original[35]),
        .core_word       (out_original[45:36]),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata)
    );

    ahb_slave_mutant mutant (
        .hclk            (hclk),
        .ahb_resetn      (ahb_resetn),
        .scan_en         (1'b0),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_ready       (ahb_ready),
        .ahb_rdata       (out_mutant[31:0]),
        .ahb_readyout    (out_mutant[32]),
        .ahb_resp        (out_mutant[33]),
        .core_ready_sync (core_ready_sync),
        .core_alive_sync (core_alive_sync),
        .core_request    (out_mutant[34]),
        .core_write      (out_mutant[35]),
        .core_word       (out_mutant[45:36]),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata)
    );

`include "state_match.svh"

    reg first = 1'b1;

    always @(posedge hclk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first) begin
            assume (!ahb_resetn);
            assume (state_equal);
        end else begin
            assert (out_original == out_mutant);
            assert (state_equal);
        end
    end

endmodule
