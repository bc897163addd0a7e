// Beamlet pass-through

module beamlet_pipe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [129:0] beamlet_in,
    output reg  [129:0] beamlet_out
);

    reg [129:0] stage1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 130'd0;
            beamlet_out <= 130'd0;
        end else begin
            stage1 <= beamlet_in;
            beamlet_out <= stage1;
        end
    end

endmodule
