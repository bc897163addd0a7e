// SRAM macro for the proofs

// The array is left out. A read returns read_value, which the miter drives
// by a hierarchical assignment from a free input, and A_DOUT changes only on
// a read, as in the macro. The miter ties the read values of its two macros
// together where both hold the same words at the time of the read.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    wire [63:0] read_value;
    reg [63:0] dout;

    always @(posedge A_CLK) begin
        if (A_MEN && A_REN)
            dout <= read_value;
    end

    assign A_DOUT = dout;

endmodule
