// Core reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass for scan through one mux cell, so that the reset cannot glitch
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
