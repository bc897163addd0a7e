// SRAM wrapper, 256 words of 64 bits

module sram_256x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire        macro_clk;
    wire        pin_clk;
    wire [63:0] macro_dout;
    reg         read_pending;

    // Gate the macro clock with the enable
    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gclk        (macro_clk)
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (en & ~test_mode),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Note a read for the pin register
    always @(posedge clk) begin
        read_pending <= en & ~we;
    end

    // Load the pin register through its own clock gate, so that no logic
    // stands between A_DOUT and the flip-flops on the slowest path.
    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gclk        (pin_clk)
    );

    always @(posedge pin_clk) begin
        rdata <= macro_dout;
    end

endmodule
