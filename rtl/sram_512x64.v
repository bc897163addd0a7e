// SRAM wrapper, 512 words of 64 bits

module sram_512x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata,
    output reg  [63:0] rdata_first
);

    wire        macro_clk;
    wire        pin_clk;
    wire        first_clk;
    wire [63:0] macro_dout;
    reg         read_pending;
    reg         second_pending;

    // Gate the macro clock with the enable
    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gclk        (macro_clk)
    );

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Note a read, and whether it is the second word of a pair
    always @(posedge clk) begin
        read_pending   <= en & ~we;
        second_pending <= en & ~we & addr[0];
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

    // Keep the first word of a pair while the second one lands. Every pair
    // is read in two adjacent cycles, word 0 first.
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (second_pending),
        .test_enable (scan_en),
        .gclk        (first_clk)
    );

    always @(posedge first_clk) begin
        rdata_first <= rdata;
    end

endmodule
