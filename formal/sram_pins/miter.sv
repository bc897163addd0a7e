// Miter of sram_256x64 against a mutant

`include "defines.svh"

module miter (
    input wire        clk,
    input wire        test_mode,
    input wire        scan_en,
    input wire        en,
    input wire        we,
    input wire [7:0]  addr,
    input wire [63:0] wdata,
    input wire [63:0] read_original,
    input wire [63:0] read_mutant
);

    wire [63:0] rdata_original;
    wire [63:0] rdata_mutant;

    sram_256x64 original (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (en),
        .we        (we),
        .addr      (addr),
        .wdata     (wdata),
        .rdata     (rdata_original)
    );

    sram_256x64_mutant mutant (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (en),
        .we        (we),
        .addr      (addr),
        .wdata     (wdata),
        .rdata     (rdata_mutant)
    );

    assign original.u_macro.read_value = read_original;
    assign mutant.u_macro.read_value = read_mutant;

`include "state_match.svh"

    // Every mutant opens the pin register's clock gate at least when the original does
    wire pins_cover = (!original.read_pending || mutant.read_pending)
                      && (!original.u_pin_gate.u_cell.enable || mutant.u_pin_gate.u_cell.enable);

    // Solver steps: clk toggles in every step
    wire         first;
    wire [255:0] was;

    formal_past u_past (
        .now   ({115'd0, read_mutant, test_mode, scan_en, wdata, addr, we, en, clk}),
        .was   (was),
        .first (first)
    );

    wire        clk_was = was[0];
    wire        en_was = was[1];
    wire        we_was = was[2];
    wire [7:0]  addr_was = was[10:3];
    wire [63:0] wdata_was = was[74:11];
    wire        scan_en_was = was[75];
    wire        test_mode_was = was[76];
    wire [63:0] read_mutant_was = was[140:77];

    wire clk_rose = clk && !clk_was;

    // Requests of the previous clk cycle
    reg read_last;

    always @(posedge clk) begin
        read_last <= en & ~we;
    end

    always @* begin
        // Functional mode: scan held off
        assume (!scan_en && !test_mode);

        // Requests come from flip-flops on clk
        if (!first) begin
            assume (clk != clk_was);
            if (!clk_rose)
                assume (en == en_was && we == we_was && addr == addr_was && wdata == wdata_was
                        && scan_en == scan_en_was && test_mode == test_mode_was);
        end

`ifdef MACRO_EARLY
        // Both macros take the same accesses in the same order, the mutant's half a
        // cycle early, so a read returns the same word in both.
        if (!first)
            assume (read_original == read_mutant_was);

        // The pmat requests: no read in the cycle after a read
        assume (!(read_last && en && !we));
`else
        assume (read_original == read_mutant);
`endif

        if (first) begin
            // Equal start, with the pin register holding the macro output as from zeros
            assume (state_equal && pins_cover);
            assume (original.rdata == original.u_macro.dout);
            assume (mutant.u_macro.dout == original.u_macro.dout);
            assume (!clk && !en);
            assume (!original.u_macro_gate.u_cell.enable && !mutant.u_macro_gate.u_cell.enable);
        end else begin
            assert (rdata_original == rdata_mutant);
            assert (state_equal && pins_cover);
            if (!original.read_pending)
                assert (original.rdata == original.u_macro.dout);
`ifdef MACRO_EARLY
            if (clk || !(en && !we))
                assert (mutant.u_macro.dout == original.u_macro.dout);
            if (!clk)
                assert (mutant.u_macro_gate.u_cell.enable == en
                        && original.u_macro_gate.u_cell.enable == en);
`else
            assert (mutant.u_macro.dout == original.u_macro.dout);
`endif
        end
    end

endmodule
