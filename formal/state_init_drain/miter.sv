// Miter of state_init against a mutant

module miter (
    input wire clk,
    input wire rst_n,
    input wire init_cmd
);

    wire [9:0] out_original;
    wire [9:0] out_mutant;

    state_init original (
        .clk         (clk),
        .rst_n       (rst_n),
        .init_cmd    (init_cmd),
        .sweep_busy  (out_original[0]),
        .sweep_write (out_original[1]),
        .sweep_addr  (out_original[9:2])
    );

    state_init_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .init_cmd    (init_cmd),
        .sweep_busy  (out_mutant[0]),
        .sweep_write (out_mutant[1]),
        .sweep_addr  (out_mutant[9:2])
    );

`include "state_match.svh"

    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first)
            assume (!rst_n);
        else
            assert (out_original == out_mutant);
    end

endmodule
