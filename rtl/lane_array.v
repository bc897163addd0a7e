// Multiplier lanes with a clock gate per lane pair

module lane_array #(
    parameter integer LANES = 8
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire [(LANES+1)/2-1:0] pair_en,
    input  wire [LANES-1:0]      load,
    input  wire [LANES*18-1:0]   op_a,
    input  wire [LANES*18-1:0]   op_b,
    output wire [LANES*36-1:0]   prod
);

    localparam integer PAIRS = (LANES + 1) / 2;

    wire [PAIRS-1:0] gclk;
    wire [LANES-1:0] operand_clk;

    genvar p;
    genvar l;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : g_pair
            clock_gate u_gate (
                .clk         (clk),
                .enable      (pair_en[p]),
                .test_enable (scan_en),
                .gclk        (gclk[p])
            );
        end

        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            clock_gate u_operand_gate (
                .clk         (clk),
                .enable      (load[l]),
                .test_enable (scan_en),
                .gclk        (operand_clk[l])
            );

            mult_lane u_lane (
                .gclk        (gclk[l/2]),
                .operand_clk (operand_clk[l]),
                .op_a        (op_a[l*18 +: 18]),
                .op_b        (op_b[l*18 +: 18]),
                .prod        (prod[l*36 +: 36])
            );
        end
    endgenerate

endmodule
