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

    function automatic [87:0] csa;
        input [43:0] x;
        input [43:0] y;
        input [43:0] z;
        reg   [43:0] s;
        reg   [42:0] c;
        begin
            s = x ^ y ^ z;
            c = (x[42:0] & y[42:0]) | (x[42:0] & z[42:0]) | (y[42:0] & z[42:0]);
            csa = {c, 1'b0, s};
        end
    endfunction

    function automatic [43:0] booth_row;
        input [17:0] a;
        input [2:0]  bits;
        input integer n;
        reg   [43:0] mag;
        begin
            case (bits)
                3'b001, 3'b010, 3'b101, 3'b110: mag = {{26{a[17]}}, a};
                3'b011, 3'b100:                 mag = {{25{a[17]}}, a, 1'b0};
                default:                        mag = 44'd0;
            endcase
            if (bits[2])
                mag = ~mag;
            booth_row = mag << (2 * n);
        end
    endfunction

    // Sum of nine Booth rows, their sign corrections and one extra row, as two rows
    function automatic [87:0] booth_tree;
        input [17:0] a;
        input [17:0] b;
        input [43:0] extra;
        reg   [19:0]  d;
        reg   [395:0] r;
        reg   [43:0]  fix;
        reg   [87:0]  t1;
        reg   [87:0]  t2;
        reg   [87:0]  t3;
        reg   [87:0]  t4;
        reg   [87:0]  t5;
        reg   [87:0]  t6;
        reg   [87:0]  t7;
        reg   [87:0]  t8;
        integer n;
        begin
            d = {1'b0, b, 1'b0};
            fix = 44'd0;
            for (n = 0; n < 9; n = n + 1) begin
                r[44*n +: 44] = booth_row(a, d[2*n +: 3], n);
                fix[2*n] = b[2*n+1];
            end
            t1 = csa(r[43:0], r[87:44], r[131:88]);
            t2 = csa(r[175:132], r[219:176], r[263:220]);
            t3 = csa(r[307:264], r[351:308], r[395:352]);
            t4 = csa(fix, extra, t1[43:0]);
            t5 = csa(t1[87:44], t2[43:0], t2[87:44]);
            t6 = csa(t3[43:0], t3[87:44], t4[43:0]);
            t7 = csa(t4[87:44], t5[43:0], t5[87:44]);
            t8 = csa(t6[43:0], t6[87:44], t7[43:0]);
            booth_tree = csa(t8[43:0], t8[87:44], t7[87:44]);
        end
    endfunction

    reg  [3:0]  stage;
    reg  [16:0] norm_m;
    reg  [16:0] seed_y0;
    reg  [3:0]  lead_r1;
    reg  [25:0] t_sum;
    reg  [25:0] t_carry;
    reg  [16:0] y0_r2;
    reg  [3:0]  lead_r2;
    reg  [17:0] delta;
    reg  [16:0] y0_r3;
    reg  [3:0]  lead_r3;
    reg  [43:0] y_sum;
    reg  [43:0] y_carry;
    reg  [3:0]  lead_r4;
    reg         negative_r1;
    reg         negative_r2;
    reg         negative_r3;
    reg         negative_r4;

    // Stage valid flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 4'd0;
        else
            stage <= {stage[2:0], start};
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

    // Stage 1: normalize and look up the seed
    always @(posedge clk) begin
        if (start) begin
            norm_m      <= m_next;
            seed_y0     <= SEED[seed_index * 32 +: 17];
            lead_r1     <= lead_pos;
            negative_r1 <= alpha_negative | v[37];
        end
    end

    // Stage 2: low 26 bits of m times y0, as two rows
    wire [87:0] t_rows = booth_tree({1'b0, norm_m}, {1'b0, seed_y0}, 44'd0);

    always @(posedge clk) begin
        if (stage[0]) begin
            t_sum       <= t_rows[25:0];
            t_carry     <= t_rows[69:44];
            y0_r2       <= seed_y0;
            lead_r2     <= lead_r1;
            negative_r2 <= negative_r1;
        end
    end

    // Stage 3: dl = (2^33 - t) >> 8; 2^33 - t fits 26 signed bits, so the low bits of -t give it
    wire [25:0] minus_t = 26'd0 - t_sum - t_carry;

    always @(posedge clk) begin
        if (stage[1]) begin
            delta       <= minus_t[25:8];
            y0_r3       <= y0_r2;
            lead_r3     <= lead_r2;
            negative_r3 <= negative_r2;
        end
    end

    // Stage 4: y0 dl plus y0 2^25, as two rows
    wire [87:0] y_rows = booth_tree({1'b0, y0_r3}, delta, {2'd0, y0_r3, 25'd0});

    always @(posedge clk) begin
        if (stage[2]) begin
            y_sum       <= y_rows[43:0];
            y_carry     <= y_rows[87:44];
            lead_r4     <= lead_r3;
            negative_r4 <= negative_r3;
        end
    end

    // Stage 5: add, scale and clamp to 0..2^17-1
    wire [43:0] y_total = y_sum + y_carry;
    wire [18:0] y_scaled = y_total[43:25];

    // Low bits that only carry into the ones kept
    wire unused_low = &{1'b0, t_rows[87:70], t_rows[43:26], minus_t[7:0], y_total[24:0]};

    always @(posedge clk) begin
        if (stage[3]) begin
            if (y_scaled[18])
                y1 <= 17'd0;
            else if (y_scaled[17])
                y1 <= 17'h1ffff;
            else
                y1 <= y_scaled[16:0];
            lead       <= lead_r4;
            negative   <= negative_r4;
        end
    end

endmodule
