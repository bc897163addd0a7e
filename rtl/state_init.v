// Initialization sweep of the SRAM words

module state_init (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       init_cmd,
    output reg        sweep_busy,
    output wire       sweep_write,
    output wire [7:0] sweep_addr
);

    // Wait out the output path reads of samples granted before the command
    localparam [3:0] DRAIN = 4'd8;

    reg  [3:0] drain;
    reg        active;
    reg  [7:0] addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            active     <= 1'b1;
            drain      <= 4'd0;
            addr       <= 8'd0;
        end else if (init_cmd && !sweep_busy) begin
            sweep_busy <= 1'b1;
            drain      <= DRAIN;
        end else if (drain != 4'd0) begin
            drain  <= drain - 4'd1;
            active <= (drain == 4'd1);
        end else if (active) begin
            addr <= addr + 8'd1;
            if (addr == 8'd255) begin
                active     <= 1'b0;
                sweep_busy <= 1'b0;
            end
        end
    end

    assign sweep_write = active;
    assign sweep_addr  = addr;

endmodule
