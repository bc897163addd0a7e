// Kit cell models for the proofs

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable;

    always @* begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule
