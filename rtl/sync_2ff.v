// Two-stage synchronizer

module sync_2ff (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output reg  q
);

    reg stage1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            q <= 1'b0;
        end else begin
            stage1 <= d;
            q <= stage1;
        end
    end

endmodule
