// Reciprocal of lambda plus alpha

module reciprocal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [37:0] v,
    input  wire [3:0]  cfg_k,
    output reg  [16:0] y1,
    output reg  [3:0]  lead,
    output reg         negative
);

    // Seed table, round(2^33 / (2^16 + 256 i + 128)); the divisor is 128 times an odd number, so no ties
    function automatic [256*32-1:0] seed_table;
        input integer unused;
        integer i;
        integer odd;
        begin
            seed_table = {256*32{1'b0}};
            for (i = 0; i < 256; i = i + 1) begin
                odd = 512 + 2 * i + 1;
                seed_table[i*32 +: 32] = ((1 << 27) + odd) / (2 * odd);
            end
        end
    endfunction

    localparam [256*32-1:0] SEED = seed_table(0);

    reg  [3:0]  stage;
    reg  [15:0] seed_low;
    reg  [17:0] multiplier;
    reg  [3:0]  lead_r1;
    reg         negative_r1;

    // Stage valid flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 4'd0;
        else
            stage <= {stage[2:0], start};
    end

    // Check that starts are at least four cycles apart. The shared tree
    // forms m y0 in the first cycle after a start and y0 dl in the fourth,
    // from registers that the next start overwrites. One start comes per
    // update, and updates are at least 12 cycles apart.
    always @(posedge clk) begin
        if (start)
            assert (stage[2:0] == 3'd0);
    end

    // Normalize: leading one of v between bits 35 and 27, L = 27 + lead
    reg  [3:0]  lead_pos;
    reg  [16:0] m_next;
    integer p;
    always @(*) begin
        lead_pos = 4'd0;
        for (p = 1; p < 9; p = p + 1)
            if (v[27 + p])
                lead_pos = p[3:0];
        m_next = 17'd0;
        for (p = 0; p < 9; p = p + 1)
            if ({28'd0, lead_pos} == p)
                m_next = v[27 + p -: 17];
    end

    wire [28:0] lambda_c = (29'd1 << 28) - (29'd1 << (5'd28 - {1'b0, cfg_k}));
    wire        alpha_negative = v < {9'd0, lambda_c};
    wire [7:0]  seed_index = m_next[15:8];

    // Stage 1: normalize and look up the seed, held until the next start
    always @(posedge clk) begin
        if (start) begin
            seed_low    <= SEED[seed_index * 32 +: 16];
            lead_r1     <= lead_pos;
            negative_r1 <= alpha_negative | v[37];
        end
    end

    // Every seed lies between 2^16 and 2^17, so bit 16 is not stored
    wire [16:0] seed_y0 = {1'b1, seed_low};

    // Multiply y0 by the multiplier register, which holds -m in the first
    // cycle after a start, so that the low bits give -t directly, and dl in
    // the fourth. The y0 2^25 term completes y0 dl + y0 2^25 there.
    wire [35:0] product = $signed(multiplier) * $signed({1'b0, seed_y0});
    wire [43:0] y_total = {{8{product[35]}}, product} + {2'd0, seed_y0, 25'd0};

    // Load -m at the start, which fits 18 signed bits since m is below 2^17,
    // and dl = (2^33 - t) >> 8 one cycle later. 2^33 - t
    // fits 26 signed bits, so the low bits of -t give it. The y0 2^25 term
    // adds y0[0] to bit 25 and nothing below, so bit 25 takes it back out.
    always @(posedge clk) begin
        if (start)
            multiplier <= 18'd0 - {1'b0, m_next};
        else if (stage[0])
            multiplier <= {y_total[25] ^ seed_y0[0], y_total[24:8]};
    end

    // Stage 5: scale and clamp to 0..2^17-1
    wire [18:0] y_scaled = y_total[43:25];

    // Low bits that only carry into the ones kept
    wire unused_low = &{1'b0, y_total[7:0]};

    always @(posedge clk) begin
        if (stage[3]) begin
            if (y_scaled[18])
                y1 <= 17'd0;
            else if (y_scaled[17])
                y1 <= 17'h1ffff;
            else
                y1 <= y_scaled[16:0];
            lead       <= lead_r1;
            negative   <= negative_r1;
        end
    end

endmodule
