// Reciprocal mantissa sweep

module reciprocal_sweep_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [37:0] v = '0;
    logic [16:0] y1;
    logic [3:0]  lead;
    logic        negative;
    int          limit_bits;
    int          checked = 0;
    int          over = 0;
    int          low = 131071;
    int          high = 0;

    reciprocal dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .v        (v),
        .cfg_k    (4'd8),
        .y1       (y1),
        .lead     (lead),
        .negative (negative)
    );

    always #1 clk = ~clk;

    // Check the scaled result where stage 5 takes it. The clamp acts
    // only when y_scaled reaches 2^limit_bits.
    always @(posedge clk) begin
        if (dut.stage[3]) begin
            checked <= checked + 1;
            if (dut.y_scaled >= (19'd1 << limit_bits)) begin
                over <= over + 1;
                if (over < 5)
                    $display("sweep: y_scaled %0d reaches 2^%0d", dut.y_scaled, limit_bits);
            end
            if (int'(dut.y_scaled) < low)
                low <= int'(dut.y_scaled);
            if (int'(dut.y_scaled) > high)
                high <= int'(dut.y_scaled);
        end
    end

    // Drive every 17-bit mantissa, one a cycle, with the leading one of v
    // at bit 27 or below so that the mantissa is v[27:11]
    initial begin
        if (!$value$plusargs("limit_bits=%d", limit_bits))
            limit_bits = 17;
        $display("sweep: every mantissa m, y_scaled must stay under 2^%0d", limit_bits);
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        for (int m = 0; m < 131072; m++) begin
            @(negedge clk);
            start = 1'b1;
            v = 38'(m) << 11;
        end
        @(negedge clk);
        start = 1'b0;
        repeat (8) @(posedge clk);
        $display("sweep: %0d mantissas checked, y_scaled from %0d to %0d, %0d at or above 2^%0d",
                 checked, low, high, over, limit_bits);
        if (checked != 131072 || over != 0) begin
            $display("SWEEP FAIL");
            $fatal(1, "sweep failed");
        end
        $display("SWEEP PASS");
        $finish;
    end

endmodule
