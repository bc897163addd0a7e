// Initialization sweep of the SRAM words

module state_init (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       init_cmd,
    output reg        sweep_busy,
    output wire       sweep_write,
`ifdef RFI_SRAM512
    output wire [8:0] sweep_addr
`else
    output wire [7:0] sweep_addr
`endif
);

    // Wait out the output path reads of samples granted before the command
`ifdef RFI_SRAM512
    localparam [3:0] DRAIN = 4'd10;
`else
    localparam [3:0] DRAIN = 4'd8;
`endif

    reg  [3:0] drain;
    reg        active;
`ifdef RFI_SRAM512
    reg  [8:0] addr;
`else
    reg  [7:0] addr;
`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            active     <= 1'b1;
            drain      <= 4'd0;
`ifdef RFI_SRAM512
            addr       <= 9'd0;
`else
            addr       <= 8'd0;
`endif
        end else if (init_cmd && !sweep_busy) begin
            sweep_busy <= 1'b1;
            drain      <= DRAIN;
        end else if (drain != 4'd0) begin
            drain  <= drain - 4'd1;
            active <= (drain == 4'd1);
        end else if (active) begin
`ifdef RFI_SRAM512
            addr <= addr + 9'd1;
            if (addr == 9'd511) begin
`else
            addr <= addr + 8'd1;
            if (addr == 8'd255) begin
`endif
                active     <= 1'b0;
                sweep_busy <= 1'b0;
            end
        end
    end

    assign sweep_write = active;
    assign sweep_addr  = addr;

endmodule
