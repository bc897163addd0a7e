// Signed 18x18 multiplier lane

module mult_lane (
    input  wire        gclk,
    input  wire        operand_clk,
    input  wire [17:0] op_a,
    input  wire [17:0] op_b,
    output reg  [35:0] prod
);

    reg  [17:0] reg_a;
    reg  [17:0] reg_b;
    reg  [35:0] mid_prod;

    // Load the operands on their own gated clock, which ticks only when the
    // lane is issued, so the product holds until the next issue
    always @(posedge operand_clk) begin
        reg_a <= op_a;
        reg_b <= op_b;
    end

    // The whole product is formed in the first stage and the second only delays
    // it, because any split of the product across the stages needs more flops.
    always @(posedge gclk) begin
        mid_prod <= $signed(reg_a) * $signed(reg_b);
        prod     <= mid_prod;
    end

endmodule
