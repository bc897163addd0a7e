// Reciprocal mantissa sweep

module reciprocal_sweep_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [37:0] v = '0;
    logic [3:0]  cfg_k = 4'd8;
    logic [16:0] y1;
    logic [3:0]  lead;
    logic        negative;
    int          limit_bits;
    int          checked = 0;
    int          over = 0;
    int          low = 131071;
    int          high = 0;
    int          started = 0;
    int          compared = 0;
    int          mismatches = 0;
    int          formula_misses = 0;

    reciprocal dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .v        (v),
        .cfg_k    (cfg_k),
        .y1       (y1),
        .lead     (lead),
        .negative (negative)
    );

    always #1 clk = ~clk;

    // Seed table, rounded to nearest; 2^16 + 256 i + 128 is 128 times an odd number, so no ties
    function automatic longint seed(input int i);
        longint divisor;
        divisor = 65536 + 256 * i + 128;
        return ((longint'(1) << 34) + divisor) / (2 * divisor);
    endfunction

    // Expected outputs for one v, in the register widths of the datapath:
    // 2^33 - t in 26 signed bits and y0 dl + y0 2^25 in 44 signed bits
    function automatic logic [21:0] expect_outputs(input logic [37:0] value, input logic [3:0] k);
        int          position;
        longint      m;
        longint      y0;
        longint      t;
        logic [25:0] minus_t;
        longint      dl;
        longint      total;
        logic [43:0] total_bits;
        logic [18:0] scaled;
        logic [16:0] y;
        longint      plain_dl;
        longint      plain_y;
        longint      lambda;
        logic        neg;
        position = 0;
        for (int p = 1; p < 9; p++)
            if (value[27 + p])
                position = p;
        m = longint'(value >> (11 + position)) & 64'h1ffff;
        y0 = seed(int'(m >> 8) & 255);
        t = m * y0;
        minus_t = 26'(-t);
        dl = longint'($signed(minus_t[25:8]));
        total = y0 * dl + (y0 << 25);
        total_bits = 44'(total);
        scaled = total_bits[43:25];
        if (scaled[18])
            y = 17'd0;
        else if (scaled[17])
            y = 17'h1ffff;
        else
            y = scaled[16:0];
        // Cross-check the widths against the plain formula for a normalized m
        if (m >= 65536) begin
            plain_dl = ((longint'(1) << 33) - t) >>> 8;
            plain_y = y0 + ((y0 * plain_dl) >>> 25);
            if (plain_y < 0)
                plain_y = 0;
            else if (plain_y > 131071)
                plain_y = 131071;
            if (plain_dl != dl || plain_y != longint'(y))
                formula_misses++;
        end
        lambda = (longint'(1) << 28) - (longint'(1) << (28 - k));
        neg = (longint'(value) < lambda) || value[37];
        return {y, 4'(position), neg};
    endfunction

    // Hold the expected outputs and the cycle that they are due
    logic [21:0] expected = '0;
    logic [21:0] pending [$];
    int          due [$];
    int          cycle = 0;
    logic        primed = 1'b0;

    // Compare every cycle once the first result is out: the outputs
    // change four cycles after a start and hold until the next result
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (due.size() != 0 && due[0] == cycle) begin
            expected = pending.pop_front();
            void'(due.pop_front());
            primed = 1'b1;
            compared <= compared + 1;
        end
        #0.1;
        if (primed && {y1, lead, negative} !== expected) begin
            mismatches <= mismatches + 1;
            if (mismatches < 5)
                $display("sweep: cycle %0d y1 %0d lead %0d negative %0d, expected %0d %0d %0d",
                         cycle, y1, lead, negative, expected[21:5], expected[4:1], expected[0]);
        end
    end

    // Check the scaled result where the last stage takes it. The clamp acts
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

    // Drive every 17-bit mantissa at every k, with the leading one of v
    // stepping through bits 27 to 35, random bits below the mantissa and
    // random v between starts. The gap between starts runs from 4 to 16.
    task automatic drive(input logic [16:0] m, input int position, input logic [3:0] k, input int gap);
        logic [37:0] below;
        @(negedge clk);
        below = {$urandom, $urandom};
        start = 1'b1;
        cfg_k = k;
        v = (38'(m) << (11 + position)) | (below & ((38'd1 << (11 + position)) - 1));
        if (m[2:0] == 3'd5)
            v[37] = 1'b1;
        pending.push_back(expect_outputs(v, k));
        due.push_back(cycle + 4);
        started++;
        for (int i = 1; i < gap; i++) begin
            @(negedge clk);
            start = 1'b0;
            v = {$urandom, $urandom};
            cfg_k = 4'($urandom);
        end
    endtask

    initial begin
        if (!$value$plusargs("limit_bits=%d", limit_bits))
            limit_bits = 17;
        $display("sweep: every mantissa m at every k, y_scaled must stay under 2^%0d", limit_bits);
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        for (int k = 0; k < 16; k++) begin
            for (int m = 0; m < 131072; m++)
                drive(17'(m), (m + k) % 9, 4'(k), 4 + (m + 3 * k) % 13);
            $display("sweep: k %0d done, %0d results compared, %0d mismatches", k, compared, mismatches);
        end
        @(negedge clk);
        start = 1'b0;
        repeat (8) @(posedge clk);
        $display("sweep: %0d starts, %0d results compared, %0d mismatches, %0d formula misses",
                 started, compared, mismatches, formula_misses);
        $display("sweep: %0d mantissas checked, y_scaled from %0d to %0d, %0d at or above 2^%0d",
                 checked, low, high, over, limit_bits);
        if (checked != started || compared != started || mismatches != 0 || formula_misses != 0 || over != 0) begin
            $display("SWEEP FAIL");
            $fatal(1, "sweep failed");
        end
        $display("SWEEP PASS");
        $finish;
    end

endmodule
