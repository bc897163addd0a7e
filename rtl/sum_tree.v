// Post-adders, accumulation, rounding and saturation

module sum_tree #(
    parameter integer          LANES       = 8,
    parameter integer          II          = 12,
    parameter integer          WC          = 35,
    parameter integer          OFFS        = 49,
    parameter [6*OFFS*12-1:0]  ACC_TABLE   = {6*OFFS*12{1'b0}},
    parameter [13*36-1:0]      MERGE_TABLE = {13*36{1'b0}},
    parameter [9*8-1:0]        DIV_TABLE   = {9*8{1'b0}}
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire [3:0]              slot,
    input  wire [2:0]              lane_valid,
    input  wire [2:0]              w_valid,
    input  wire [19:2]             og,
    input  wire [LANES*36-1:0]     prod,
    input  wire [3:0]              cfg_k,
    input  wire [23:0]             cfg_floor,
    input  wire [3:0]              lead,
    input  wire [215:0]            p_old,
    input  wire [119:0]            w_old,
    input  wire [15:0]             ast_i,
    input  wire [15:0]             ast_q,
    output reg  [101:0]            pi_comb,
    output wire [(LANES-2)*17-1:0] k_comb,
    output reg  [37:0]             v,
    output reg                     v_start,
    output reg  [15:0]             rot_i,
    output reg  [15:0]             rot_q,
    output reg  [15:0]             res_i,
    output reg  [15:0]             res_q,
    output reg  [119:0]            w_new,
    output wire [2:0]              w_load,
    output reg  [215:0]            p_final
);

    localparam integer NU = LANES - 2;

    function [79:0] csa;
        input [39:0] x;
        input [39:0] y;
        input [39:0] z;
        reg   [39:0] s;
        reg   [38:0] c;
        begin
            s = x ^ y ^ z;
            c = (x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0]);
            csa = {c, 1'b0, s};
        end
    endfunction

    // Sum of thirteen terms: a carry-save tree and one carry-propagate add
    function [39:0] sum13;
        input [13*40-1:0] t;
        reg   [79:0] a1;
        reg   [79:0] a2;
        reg   [79:0] a3;
        reg   [79:0] a4;
        reg   [79:0] b1;
        reg   [79:0] b2;
        reg   [79:0] b3;
        reg   [79:0] c1;
        reg   [79:0] c2;
        reg   [79:0] d1;
        reg   [79:0] e1;
        begin
            a1 = csa(t[0*40 +: 40], t[1*40 +: 40], t[2*40 +: 40]);
            a2 = csa(t[3*40 +: 40], t[4*40 +: 40], t[5*40 +: 40]);
            a3 = csa(t[6*40 +: 40], t[7*40 +: 40], t[8*40 +: 40]);
            a4 = csa(t[9*40 +: 40], t[10*40 +: 40], t[11*40 +: 40]);
            b1 = csa(a1[39:0], a1[79:40], a2[39:0]);
            b2 = csa(a2[79:40], a3[39:0], a3[79:40]);
            b3 = csa(a4[39:0], a4[79:40], t[12*40 +: 40]);
            c1 = csa(b1[39:0], b1[79:40], b2[39:0]);
            c2 = csa(b2[79:40], b3[39:0], b3[79:40]);
            d1 = csa(c1[39:0], c1[79:40], c2[39:0]);
            e1 = csa(d1[39:0], d1[79:40], c2[79:40]);
            sum13 = e1[39:0] + e1[79:40];
        end
    endfunction

    function [16:0] sat17;
        input [39:0] x;
        begin
            if (x[39] && !(&x[38:16]))
                sat17 = 17'h10000;
            else if (!x[39] && (|x[38:16]))
                sat17 = 17'h0ffff;
            else
                sat17 = x[16:0];
        end
    endfunction

    function [15:0] sat16;
        input [39:0] x;
        begin
            if (x[39] && !(&x[38:15]))
                sat16 = 16'h8000;
            else if (!x[39] && (|x[38:15]))
                sat16 = 16'h7fff;
            else
                sat16 = x[15:0];
        end
    endfunction

    function [19:0] sat20;
        input [39:0] x;
        begin
            if (x[39] && !(&x[38:19]))
                sat20 = 20'h80000;
            else if (!x[39] && (|x[38:19]))
                sat20 = 20'h7ffff;
            else
                sat20 = x[19:0];
        end
    endfunction

    function [23:0] sat24;
        input [26:0] x;
        begin
            if (x[26] && !(&x[25:23]))
                sat24 = 24'h800000;
            else if (!x[26] && (|x[25:23]))
                sat24 = 24'h7fffff;
            else
                sat24 = x[23:0];
        end
    endfunction

    function [39:0] sx36;
        input [35:0] x;
        begin
            sx36 = {{4{x[35]}}, x};
        end
    endfunction

    function integer offset_of;
        input integer s;
        input integer a;
        begin
            offset_of = (s == 0) ? (a + 1) * II : a * II + s;
        end
    endfunction

    function hit;
        input [3:0]   slot_now;
        input [2:0]   valid;
        input integer offset;
        begin
            hit = ({28'd0, slot_now} == offset % II) && valid[(offset - 1) / II];
        end
    endfunction

    // Base of each result half: rounding constants, and P 2^11 + 2^10 - 1 or W 2^9 + 2^8 from the write data
    wire [26*40-1:0] base;
    wire [39:0]      lambda_c = (40'd1 << 28) - (40'd1 << (6'd28 - {2'd0, cfg_k}));

    genvar r;
    generate
        for (r = 0; r < 13; r = r + 1) begin : g_base
            if (r < 3) begin : g_pi
                assign base[80*r +: 80] = {40'd256, 40'd256};
            end else if (r == 3) begin : g_v
                assign base[80*r +: 80] = {40'd0, lambda_c};
            end else if (r < 7) begin : g_tii
                assign base[80*r +: 80] = {40'd0, {{5{p_old[24*(r-4)+23]}}, p_old[24*(r-4) +: 24], 11'd1023}};
            end else if (r < 10) begin : g_tij
                assign base[80*r +: 80] = {{{5{p_old[96+48*(r-7)+23]}}, p_old[96+48*(r-7) +: 24], 11'd1023},
                                           {{5{p_old[72+48*(r-7)+23]}}, p_old[72+48*(r-7) +: 24], 11'd1023}};
            end else begin : g_w
                assign base[80*r +: 80] = {{{11{w_old[40*(r-10)+39]}}, w_old[40*(r-10)+20 +: 20], 9'd256},
                                           {{11{w_old[40*(r-10)+19]}}, w_old[40*(r-10) +: 20], 9'd256}};
            end
        end
    endgenerate

    // Update lane accumulators, written three cycles after their product's issue; T results subtract
    wire [NU*40-1:0] acc_i;
    wire [NU*40-1:0] acc_q;

    genvar l;
    genvar s;
    genvar a;
    generate
        for (l = 0; l < NU; l = l + 1) begin : g_acc
            wire [II*3*6-1:0]  modes;
            wire [II*3*80-1:0] bases;
            reg  [5:0]         mode;
            reg  [79:0]        lane_base;
            reg  [39:0]        sum_i;
            reg  [39:0]        sum_q;
            wire [39:0]        p = sx36(prod[(l+2)*36 +: 36]);

            for (s = 0; s < II; s = s + 1) begin : g_slot
                for (a = 0; a < 3; a = a + 1) begin : g_age
                    localparam [11:0] M = ACC_TABLE[(l*OFFS + offset_of(s, a))*12 +: 12];
                    localparam        SUB_I = (M[5:2] >= 4 && M[5:2] <= 9);
                    localparam        SUB_Q = (M[11:8] >= 4 && M[11:8] <= 9);
                    wire              on = (slot == s) && lane_valid[a];
                    assign modes[(s*3+a)*6 +: 6] = on ? {SUB_Q, M[7:6], SUB_I, M[1:0]} : 6'd0;
                    localparam integer BI = 80 * {28'd0, M[5:2]};
                    localparam integer BQ = 80 * {28'd0, M[11:8]} + 40;
                    assign bases[(s*3+a)*80 +: 40] = (on && M[1:0] == 2'd3) ? base[BI +: 40] : 40'd0;
                    assign bases[(s*3+a)*80+40 +: 40] = (on && M[7:6] == 2'd3) ? base[BQ +: 40] : 40'd0;
                end
            end

            integer m;
            always @(*) begin
                mode = 6'd0;
                lane_base = 80'd0;
                for (m = 0; m < II * 3; m = m + 1) begin
                    mode = mode | modes[m*6 +: 6];
                    lane_base = lane_base | bases[m*80 +: 80];
                end
            end

            wire [39:0] add_i = mode[2] ? ~p : p;
            wire [39:0] add_q = mode[5] ? ~p : p;
            wire [39:0] from_i = (mode[1:0] == 2'd2) ? sum_i : lane_base[39:0];
            wire [39:0] from_q = (mode[4:3] == 2'd2) ? sum_q : lane_base[79:40];

            always @(posedge clk) begin
                if (mode[1:0] != 2'd0)
                    sum_i <= from_i + add_i + {39'd0, mode[2]};
                if (mode[4:3] != 2'd0)
                    sum_q <= from_q + add_q + {39'd0, mode[5]};
            end

            assign acc_i[l*40 +: 40] = sum_i;
            assign acc_q[l*40 +: 40] = sum_q;
        end
    endgenerate

    // Terms of one half of a result: its home accumulator, other accumulators and products; T results subtract
    function [12*40-1:0] terms;
        input [29:0]         entry;
        input                q_half;
        input                invert;
        input [NU*40-1:0]    acc_all;
        input [LANES*36-1:0] prod_all;
        integer n;
        integer home;
        reg   [5:0] use_acc;
        reg   [5:0] use_prod;
        begin
            terms = {12*40{1'b0}};
            home = q_half ? {29'd0, entry[2:0]} : {29'd0, entry[5:3]};
            use_acc = q_half ? entry[17:12] : entry[29:24];
            use_prod = q_half ? entry[11:6] : entry[23:18];
            for (n = 0; n < NU; n = n + 1) begin
                if (n == home || use_acc[n])
                    terms[(2*n)*40 +: 40] = acc_all[n*40 +: 40];
                if (use_prod[n])
                    terms[(2*n+1)*40 +: 40] = invert ? ~sx36(prod_all[(n+2)*36 +: 36]) : sx36(prod_all[(n+2)*36 +: 36]);
            end
        end
    endfunction

    function [39:0] count_prods;
        input [29:0] entry;
        input        q_half;
        integer n;
        begin
            count_prods = 40'd0;
            for (n = 0; n < 6; n = n + 1)
                if (q_half ? entry[6+n] : entry[18+n])
                    count_prods = count_prods + 40'd1;
        end
    endfunction

    // Merges
    wire [13*40-1:0] merge_i;
    wire [13*40-1:0] merge_q;
    wire [12:0]      fire;

    generate
        for (r = 0; r < 13; r = r + 1) begin : g_merge
            localparam [35:0] ENTRY  = MERGE_TABLE[r*36 +: 36];
            localparam integer OFF   = {26'd0, ENTRY[35:30]};
            localparam        NEGATE = (r >= 4 && r <= 9);
            localparam [39:0] CI     = NEGATE ? count_prods(ENTRY[29:0], 1'b0) : 40'd0;
            localparam [39:0] CQ     = NEGATE ? count_prods(ENTRY[29:0], 1'b1) : 40'd0;
            wire [12*40-1:0] ti = terms(ENTRY[29:0], 1'b0, NEGATE, acc_i, prod);
            wire [12*40-1:0] tq = terms(ENTRY[29:0], 1'b1, NEGATE, acc_q, prod);
            wire [39:0]      base_i = (ENTRY[5:3] == 3'd7) ? base[80*r +: 40] : 40'd0;
            wire [39:0]      base_q = (ENTRY[2:0] == 3'd7) ? base[80*r+40 +: 40] : 40'd0;

            assign merge_i[r*40 +: 40] = sum13({base_i + CI, ti});
            assign merge_q[r*40 +: 40] = sum13({base_q + CQ, tq});
            assign fire[r] = hit(slot, lane_valid, OFF);
        end
    endgenerate

    // pi, rounded by 2^9 and saturated to 17 bits
    integer i;
    always @(*) begin
        for (i = 0; i < 3; i = i + 1) begin
            pi_comb[34*i +: 17]    = sat17({{9{merge_i[i*40+39]}}, merge_i[i*40+9 +: 31]});
            pi_comb[34*i+17 +: 17] = sat17({{9{merge_q[i*40+39]}}, merge_q[i*40+9 +: 31]});
        end
    end

    // v = alpha + 2^28 - 2^(28-k) for the reciprocal
    always @(posedge clk) begin
        if (fire[3])
            v <= merge_i[3*40 +: 38];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            v_start <= 1'b0;
        else
            v_start <= fire[3];
    end

    // Gain finishers: k = sat(round(p y1, L - 10), 17), as ((p >> (L - 11)) + 1) >> 1, with L - 11 = 16 + lead
    generate
        for (l = 0; l < NU; l = l + 1) begin : g_gain
            wire [19:0] coarse_part = prod[(l+2)*36+16 +: 20];
            wire [19:0] shifted = $signed(coarse_part) >>> lead;
            wire [19:0] halved = {shifted[19], shifted[19:1]} + {19'd0, shifted[0]};
            wire [16:0] k = sat17({{20{halved[19]}}, halved});
            assign k_comb[l*17 +: 17] = k;
        end
    endgenerate

    // T merges: T = (P 2^11 + 2^10 - 1 - sum) >> 11
    reg  [9*27-1:0] t_val;

    always @(posedge clk) begin : load_t
        integer n;
        for (n = 0; n < 3; n = n + 1)
            if (fire[4+n])
                t_val[27*n +: 27] <= merge_i[(4+n)*40+11 +: 27];
        for (n = 0; n < 3; n = n + 1) begin
            if (fire[7+n]) begin
                t_val[27*(3+2*n) +: 27]   <= merge_i[(7+n)*40+11 +: 27];
                t_val[27*(4+2*n) +: 27]   <= merge_q[(7+n)*40+11 +: 27];
            end
        end
    end

    // Weight merges: W = sat(W + round(k conj(e), 9), 20)
    localparam integer W0_OFF = {26'd0, MERGE_TABLE[10*36+30 +: 6]};
    localparam integer W1_OFF = {26'd0, MERGE_TABLE[11*36+30 +: 6]};
    localparam integer W2_OFF = {26'd0, MERGE_TABLE[12*36+30 +: 6]};
    localparam integer W0_AGE = (W0_OFF > 0) ? (W0_OFF - 1) / II : 0;
    localparam integer W1_AGE = (W1_OFF > 0) ? (W1_OFF - 1) / II : 0;
    localparam integer W2_AGE = (W2_OFF > 0) ? (W2_OFF - 1) / II : 0;

    assign w_load = fire[12:10] & {w_valid[W2_AGE], w_valid[W1_AGE], w_valid[W0_AGE]};

    always @(*) begin
        for (i = 0; i < 3; i = i + 1) begin
            w_new[40*i +: 20]    = sat20({{9{merge_i[(10+i)*40+39]}}, merge_i[(10+i)*40+9 +: 31]});
            w_new[40*i+20 +: 20] = sat20({{9{merge_q[(10+i)*40+39]}}, merge_q[(10+i)*40+9 +: 31]});
        end
    end

    // Division by lambda: D(T) = sum over s of T >> sk, for sk up to 23
    // Units in use
    function integer unit_count;
        input [9*8-1:0] table_bits;
        integer n;
        begin
            unit_count = 1;
            for (n = 0; n < 9; n = n + 1)
                if ({30'd0, table_bits[n*8+6 +: 2]} + 1 > unit_count)
                    unit_count = {30'd0, table_bits[n*8+6 +: 2]} + 1;
        end
    endfunction

    localparam integer UNITS = unit_count(DIV_TABLE);

    wire [UNITS*27-1:0] div_out;

    // T >> nk for the amounts that k = 4 to 15 gives, and 0 past 23
    function [26:0] shift_term;
        input [26:0] t;
        input [3:0]  k;
        input integer n;
        integer amount;
        integer j;
        begin
            shift_term = 27'd0;
            for (j = 4; j < 16; j = j + 1) begin
                amount = n * j;
                if ({28'd0, k} == j && amount <= 23)
                    shift_term = $signed(t) >>> amount;
            end
        end
    endfunction

    function [53:0] csa27;
        input [26:0] x;
        input [26:0] y;
        input [26:0] z;
        reg   [26:0] bits;
        reg   [25:0] carry;
        begin
            bits = x ^ y ^ z;
            carry = (x[25:0] & y[25:0]) | (x[25:0] & z[25:0]) | (y[25:0] & z[25:0]);
            csa27 = {carry, 1'b0, bits};
        end
    endfunction

    function [53:0] div_tree;
        input [26:0] t;
        input [3:0]  k;
        reg   [53:0] x1;
        reg   [53:0] x2;
        reg   [53:0] x3;
        begin
            x1 = csa27(t, shift_term(t, k, 1), shift_term(t, k, 2));
            x2 = csa27(shift_term(t, k, 3), shift_term(t, k, 4), shift_term(t, k, 5));
            x3 = csa27(x1[26:0], x1[53:27], x2[26:0]);
            div_tree = csa27(x3[26:0], x3[53:27], x2[53:27]);
        end
    endfunction

    genvar u;
    genvar x;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : g_unit
            wire [8:0] starts;
            for (x = 0; x < 9; x = x + 1) begin : g_start
                localparam integer UNIT = {30'd0, DIV_TABLE[x*8+6 +: 2]};
                localparam integer SOFF = {26'd0, DIV_TABLE[x*8 +: 6]};
                if (UNIT == u) begin : g_mine
                    assign starts[x] = hit(slot, lane_valid, SOFF);
                end else begin : g_other
                    assign starts[x] = 1'b0;
                end
            end

            reg [26:0] pick;
            integer n;
            always @(*) begin
                pick = 27'd0;
                for (n = 0; n < 9; n = n + 1)
                    if (starts[n])
                        pick = pick | t_val[27*n +: 27];
            end
            reg [53:0] rows;
            always @(posedge clk) begin
                if (|starts)
                    rows <= div_tree(pick, cfg_k);
            end

            assign div_out[27*u +: 27] = rows[26:0] + rows[53:27];
        end
    endgenerate

    // Quotients, and the final matrix with the ceiling rule and the floor (FLOOR is unsigned)
    wire [9*27-1:0] d_use;

    generate
        for (x = 0; x < 9; x = x + 1) begin : g_quot
            localparam integer UNIT = {30'd0, DIV_TABLE[x*8+6 +: 2]};
            localparam integer SOFF = {26'd0, DIV_TABLE[x*8 +: 6]};

            // A quotient finished at the write itself goes straight to the write data
            if (SOFF + 1 == WC) begin : g_bypass
                assign d_use[27*x +: 27] = div_out[27*UNIT +: 27];
            end else begin : g_held
                reg [26:0] quotient;
                always @(posedge clk) begin
                    if (hit(slot, lane_valid, SOFF + 1))
                        quotient <= div_out[27*UNIT +: 27];
                end
                assign d_use[27*x +: 27] = quotient;
            end
        end
    endgenerate

    wire ceiling = ($signed(d_use[26:0]) > 27'sd8388607) ||
                   ($signed(d_use[53:27]) > 27'sd8388607) ||
                   ($signed(d_use[80:54]) > 27'sd8388607);
    reg  [23:0] term;

    always @(*) begin
        for (i = 0; i < 9; i = i + 1) begin
            term = sat24(ceiling ? t_val[27*i +: 27] : d_use[27*i +: 27]);
            if (i < 3 && $signed({term[23], term}) < $signed({1'b0, cfg_floor}))
                term = cfg_floor;
            p_final[24*i +: 24] = term;
        end
    end

    // Filter lanes: accumulators by edge after the sample
    wire [39:0] fp0 = sx36(prod[35:0]);
    wire [39:0] fp1 = sx36(prod[71:36]);
    reg  [39:0] f0_i;
    reg  [39:0] f0_q;
    reg  [39:0] f1_i;
    reg  [39:0] f1_q;

    always @(posedge clk) begin
        if (og[8] | og[15]) begin
            f0_i <= fp0;
            f0_q <= fp0;
        end else if (og[16]) begin
            f0_i <= f0_i + fp0;
            f0_q <= f0_q + fp0;
        end else if (og[17]) begin
            f0_i <= f0_i + fp0;
        end
        if (og[8] | og[14])
            f1_q <= fp1;
        else if (og[15] | og[17])
            f1_q <= f1_q + fp1;
        if (og[16])
            f1_i <= fp1;
    end

    // Rotation: x' = sat(round(x (cos + j sin), 15), 16)
    wire [39:0] rot_sum_i = f0_i + fp0 + 40'd16384;
    wire [39:0] rot_sum_q = f0_q + f1_q + 40'd16384;

    always @(posedge clk) begin
        if (og[9]) begin
            rot_i <= sat16({{15{rot_sum_i[39]}}, rot_sum_i[39:15]});
            rot_q <= sat16({{15{rot_sum_q[39]}}, rot_sum_q[39:15]});
        end
    end

    // Error: e = sat(d - round(y, 15), 16) = sat((d 2^15 + 2^14 - 1 - y) >> 15, 16), y a sum of inverted terms
    reg  [15:0] d_i;
    reg  [15:0] d_q;
    reg  [39:0] e_pre_i;
    reg  [39:0] e_pre_q;

    // Low bits that only carry into the ones kept, and timing bits this module does not use
    wire unused_low = &{1'b0, rot_sum_i[14:0], rot_sum_q[14:0], e_pre_i[14:0], e_pre_q[14:0], og[13], og[11:10], og[7:2]};

    always @(posedge clk) begin
        if (og[12]) begin
            d_i <= ast_i;
            d_q <= ast_q;
        end
        if (og[18]) begin
            e_pre_i <= sum13({{{9{d_i[15]}}, d_i, 15'd16387}, 320'd0, ~f0_i, ~fp0, ~f1_i, ~fp1});
            e_pre_q <= sum13({{{9{d_q[15]}}, d_q, 15'd16386}, 360'd0, ~f0_q, ~fp0, ~f1_q});
        end
        if (og[19]) begin
            res_i <= sat16({{15{e_pre_i[39]}}, e_pre_i[39:15]});
            res_q <= sat16({{15{e_pre_q[39]}}, e_pre_q[39:15]});
        end
    end

endmodule
