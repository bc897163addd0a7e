// Post-adders, accumulation, rounding and saturation

module sum_tree #(
    parameter integer          LANES       = 8,
    parameter integer          II          = 12,
    parameter integer          WC          = 35,
    parameter integer          OFFS        = 49,
    parameter [12*OFFS*20-1:0] ACC_TABLE   = 0,
    parameter [13*16-1:0]      MERGE_TABLE = {13*16{1'b0}},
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
    input  wire [22:0]             cfg_floor,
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
    output reg  [215:0]            p_final,
    output reg  [2:0]              floored
);

    localparam integer NU = LANES - 2;

    function automatic [16:0] sat17;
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

    function automatic [15:0] sat16;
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

    function automatic [19:0] sat20;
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

    function automatic [23:0] sat24;
        input [24:0] x;
        begin
            if (x[24] && !x[23])
                sat24 = 24'h800000;
            else if (!x[24] && x[23])
                sat24 = 24'h7fffff;
            else
                sat24 = x[23:0];
        end
    endfunction

    function automatic integer offset_of;
        input integer s;
        input integer a;
        begin
            offset_of = (s == 0) ? (a + 1) * II : a * II + s;
        end
    endfunction

    function automatic hit;
        input [3:0]   slot_now;
        input [2:0]   valid;
        input integer offset;
        begin
            hit = ({28'd0, slot_now} == offset % II) && valid[(offset - 1) / II];
        end
    endfunction

    // Base of each result half: rounding constants, and P 2^11 + 2^10 - 1 or W 2^9 + 2^8 from the write data.
    // A T unit adds its products to the inverted base and inverts its sum, which gives base - products
    // without inverting each product.
    localparam integer AW = 36;

    wire [26*AW-1:0] base;
    wire [AW-1:0]    lambda_c = (36'd1 << 28) - (36'd1 << (6'd28 - {2'd0, cfg_k}));

    genvar r;
    generate
        for (r = 0; r < 13; r = r + 1) begin : g_base
            if (r < 3) begin : g_pi
                assign base[2*AW*r +: 2*AW] = {36'd256, 36'd256};
            end else if (r == 3) begin : g_v
                assign base[2*AW*r +: 2*AW] = {36'd0, lambda_c};
            end else if (r < 7) begin : g_tii
                assign base[2*AW*r +: 2*AW] = {36'd0, ~{p_old[24*(r-4)+23], p_old[24*(r-4) +: 24], 11'd1023}};
            end else if (r < 10) begin : g_tij
                assign base[2*AW*r +: 2*AW] = ~{{p_old[96+48*(r-7)+23], p_old[96+48*(r-7) +: 24], 11'd1023},
                                                {p_old[72+48*(r-7)+23], p_old[72+48*(r-7) +: 24], 11'd1023}};
            end else begin : g_w
                assign base[2*AW*r +: 2*AW] = {{{7{w_old[40*(r-10)+39]}}, w_old[40*(r-10)+20 +: 20], 9'd256},
                                               {{7{w_old[40*(r-10)+19]}}, w_old[40*(r-10) +: 20], 9'd256}};
            end
        end
    endgenerate

    // Whether a unit is used at all, and whether it holds a T result
    function automatic [1:0] unit_uses;
        input integer unit;
        integer n;
        reg [19:0] e;
        begin
            unit_uses = 2'd0;
            for (n = 0; n < OFFS; n = n + 1) begin
                e = ACC_TABLE[(unit*OFFS + n)*20 +: 20];
                if (e[19:18] != 2'd0)
                    unit_uses = unit_uses | {1'b1, e[3:0] >= 4'd4 && e[3:0] < 4'd10};
            end
        end
    endfunction

    // Ports of a unit: the most products that arrive in one cycle
    function automatic integer port_count;
        input integer unit;
        integer n;
        integer b;
        integer c;
        begin
            port_count = 0;
            for (n = 0; n < OFFS; n = n + 1) begin
                c = 0;
                for (b = 0; b < 6; b = b + 1)
                    c = c + ACC_TABLE[(unit*OFFS + n)*20 + 12 + b];
                if (c > port_count)
                    port_count = c;
            end
        end
    endfunction

    // Lane routing of one entry: port p takes the p-th lowest lane of the mask, bit 6p + lane
    function automatic [35:0] route;
        input [5:0] mask;
        integer n;
        integer p;
        begin
            route = 36'd0;
            p = 0;
            for (n = 0; n < 6; n = n + 1)
                if (mask[n]) begin
                    route[6*p + n] = 1'b1;
                    p = p + 1;
                end
        end
    endfunction

    // Lanes that a port of a unit ever takes
    function automatic [5:0] port_lanes;
        input integer unit;
        input integer port;
        integer n;
        reg [35:0] routed;
        begin
            port_lanes = 6'd0;
            for (n = 0; n < OFFS; n = n + 1) begin
                routed = route(ACC_TABLE[(unit*OFFS + n)*20 + 12 +: 6]);
                port_lanes = port_lanes | routed[6*port +: 6];
            end
        end
    endfunction

    // Accumulator units: each adds the products of one result half as they arrive, three cycles
    // after their issue, and its adder gives the result in the cycle of the merge. Each port takes
    // one product in a cycle, picked from the lanes that the table routes to it.
    localparam integer ACC_UNITS = 2 * NU;

    wire [ACC_UNITS*AW-1:0] unit_sum;

    genvar u;
    genvar s;
    genvar a;
    genvar l;
    genvar p;
    generate
        for (u = 0; u < ACC_UNITS; u = u + 1) begin : g_acc
            localparam [1:0]   USES  = unit_uses(u);
            localparam integer PORTS = port_count(u);
            if (USES[1]) begin : g_used
                wire [II*3*3-1:0]  entries;
                wire [II*3*AW-1:0] bases;
                wire [II*3*36-1:0] routes;
                reg  [2:0]         work;
                reg  [AW-1:0]      start_base;
                reg  [35:0]        lanes_now;
                reg  [AW-1:0]      held;
                reg  [AW-1:0]      total;
                wire [PORTS*AW-1:0] port_in;

                // Mode and inversion, lane routing and base of each slot and age
                for (s = 0; s < II; s = s + 1) begin : g_slot
                    for (a = 0; a < 3; a = a + 1) begin : g_age
                        localparam [19:0] E = ACC_TABLE[(u*OFFS + offset_of(s, a))*20 +: 20];
                        localparam integer BASE_AT = AW * (2 * {28'd0, E[3:0]} + {31'd0, E[7]});
                        wire on = (slot == s) && lane_valid[a];
                        assign entries[(s*3+a)*3 +: 3] = on ? {E[19:18], E[3:0] >= 4'd4 && E[3:0] < 4'd10} : 3'd0;
                        assign routes[(s*3+a)*36 +: 36] = on ? route(E[17:12]) : 36'd0;
                        assign bases[(s*3+a)*AW +: AW] = (on && E[19:18] == 2'd1) ? base[BASE_AT +: AW] : {AW{1'b0}};
                    end
                end

                integer m;
                always @(*) begin
                    work = 3'd0;
                    start_base = {AW{1'b0}};
                    lanes_now = 36'd0;
                    for (m = 0; m < II * 3; m = m + 1) begin
                        work = work | entries[m*3 +: 3];
                        lanes_now = lanes_now | routes[m*36 +: 36];
                        start_base = start_base | bases[m*AW +: AW];
                    end
                end

                // Port multiplexers
                for (p = 0; p < PORTS; p = p + 1) begin : g_port
                    localparam [5:0] LANE_SET = port_lanes(u, p);
                    reg [AW-1:0] pick;
                    integer n;
                    always @(*) begin
                        pick = {AW{1'b0}};
                        for (n = 0; n < NU; n = n + 1)
                            if (LANE_SET[n] && lanes_now[6*p + n])
                                pick = pick | prod[(n+2)*36 +: AW];
                    end
                    assign port_in[p*AW +: AW] = pick;
                end

                integer k;
                always @(*) begin
                    total = (work[2:1] == 2'd2) ? held : start_base;
                    for (k = 0; k < PORTS; k = k + 1)
                        total = total + port_in[k*AW +: AW];
                end

                // Take the sum in every cycle. A sum is only added to in the cycle right after the one
                // that formed it, so it needs no hold.
                always @(posedge clk)
                    held <= total;

                // Invert a T sum, only in the bits that T keeps
                if (USES[0]) begin : g_invert
                    assign unit_sum[u*AW +: AW] = {total[AW-1:11] ^ {(AW-11){work[0]}}, total[10:0]};
                end else begin : g_plain
                    assign unit_sum[u*AW +: AW] = total;
                end
            end else begin : g_spare
                assign unit_sum[u*AW +: AW] = {AW{1'b0}};
            end
        end
    endgenerate

    // Merges: a result is its units' sums in the cycle of its last product
    wire [13*40-1:0] merge_i;
    wire [13*40-1:0] merge_q;
    wire [12:0]      fire;

    generate
        for (r = 0; r < 13; r = r + 1) begin : g_merge
            localparam [15:0] ENTRY = MERGE_TABLE[r*16 +: 16];
            localparam integer OFF  = {26'd0, ENTRY[15:10]};
            localparam integer UI   = {27'd0, ENTRY[9:5]};
            localparam integer UQ   = {27'd0, ENTRY[4:0]};

            if (UI < ACC_UNITS) begin : g_i
                assign merge_i[r*40 +: 40] = {{(40-AW){unit_sum[UI*AW+AW-1]}}, unit_sum[UI*AW +: AW]};
            end else begin : g_no_i
                assign merge_i[r*40 +: 40] = 40'd0;
            end
            if (UQ < ACC_UNITS) begin : g_q
                assign merge_q[r*40 +: 40] = {{(40-AW){unit_sum[UQ*AW+AW-1]}}, unit_sum[UQ*AW +: AW]};
            end else begin : g_no_q
                assign merge_q[r*40 +: 40] = 40'd0;
            end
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

    // v = alpha + 2^28 - 2^(28-k) for the reciprocal, which reads it only in the cycle after the merge
    always @(posedge clk)
        v <= merge_i[3*40 +: 38];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            v_start <= 1'b0;
        else
            v_start <= fire[3];
    end

    // Gain finishers: k = sat(round(p y1, L - 10), 17), as ((p >> (L - 11)) + 1) >> 1, with L - 11 = 16 + lead.
    // The clamp is left out because it never acts: |pi17| <= 2^16 and y1 < 2^17 with a shift of at
    // least 17 keep |k| at or below 2^16 - 1.
    generate
        for (l = 0; l < NU; l = l + 1) begin : g_gain
            wire [17:0] coarse_part = prod[(l+2)*36+16 +: 18];
            wire [17:0] shifted = $signed(coarse_part) >>> lead;
            wire [16:0] halved = shifted[17:1] + {16'd0, shifted[0]};
            assign k_comb[l*17 +: 17] = halved;
        end
    endgenerate

    // T merges: T = (P 2^11 + 2^10 - 1 - sum) >> 11, which with D(T) fits 25 bits
    wire [9*25-1:0] t_merge;
    wire [8:0]      t_fire;

    generate
        for (r = 0; r < 3; r = r + 1) begin : g_t_diagonal
            assign t_merge[25*r +: 25] = merge_i[(4+r)*40+11 +: 25];
            assign t_fire[r] = fire[4+r];
        end
        for (r = 0; r < 3; r = r + 1) begin : g_t_pair
            assign t_merge[25*(3+2*r) +: 25] = merge_i[(7+r)*40+11 +: 25];
            assign t_merge[25*(4+2*r) +: 25] = merge_q[(7+r)*40+11 +: 25];
            assign t_fire[3+2*r +: 2] = {2{fire[7+r]}};
        end
    endgenerate

    // Weight merges: W = sat(W + round(k conj(e), 9), 20)
    localparam integer W0_OFF = {26'd0, MERGE_TABLE[10*16+10 +: 6]};
    localparam integer W1_OFF = {26'd0, MERGE_TABLE[11*16+10 +: 6]};
    localparam integer W2_OFF = {26'd0, MERGE_TABLE[12*16+10 +: 6]};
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
    function automatic integer unit_count;
        input [9*8-1:0] table_bits;
        integer n;
        begin
            unit_count = 1;
            for (n = 0; n < 9; n = n + 1)
                if ({30'd0, table_bits[n*8+6 +: 2]} + 1 > unit_count)
                    unit_count = {30'd0, table_bits[n*8+6 +: 2]} + 1;
        end
    endfunction

    // Cycle after the last diagonal quotient, when the ceiling rule is decided
    function automatic integer ceiling_at;
        input [9*8-1:0] table_bits;
        integer n;
        begin
            ceiling_at = 0;
            for (n = 0; n < 3; n = n + 1)
                if ({26'd0, table_bits[n*8 +: 6]} + 1 > ceiling_at)
                    ceiling_at = {26'd0, table_bits[n*8 +: 6]} + 1;
        end
    endfunction

    localparam integer UNITS = unit_count(DIV_TABLE);
    localparam integer DECIDE = ceiling_at(DIV_TABLE);

    wire [UNITS*25-1:0] div_out;

    // T >> nk for k = 4 to 15 while nk <= 23, else 0. The shift starts at 4n and adds n (k - 4) in
    // stages, so only the stages that a valid k reaches are built.
    function automatic [24:0] shift_term;
        input [24:0] t;
        input [3:0]  k;
        input integer n;
        reg   [24:0] x;
        reg   [3:0]  step;
        integer b;
        begin
            x = $signed(t) >>> (4 * n);
            step = k - 4'd4;
            for (b = 0; b < 4; b = b + 1)
                if ((1 << b) <= 23 / n - 4 && step[b])
                    x = $signed(x) >>> (n << b);
            if (k >= 4'd4 && n * {28'd0, k} <= 23)
                shift_term = x;
            else
                shift_term = 25'd0;
        end
    endfunction

    function automatic [49:0] csa25;
        input [24:0] x;
        input [24:0] y;
        input [24:0] z;
        reg   [24:0] bits;
        reg   [23:0] carry;
        begin
            bits = x ^ y ^ z;
            carry = (x[23:0] & y[23:0]) | (x[23:0] & z[23:0]) | (y[23:0] & z[23:0]);
            csa25 = {carry, 1'b0, bits};
        end
    endfunction

    function automatic [49:0] div_tree;
        input [24:0] t;
        input [3:0]  k;
        reg   [49:0] x1;
        reg   [49:0] x2;
        reg   [49:0] x3;
        begin
            x1 = csa25(t, shift_term(t, k, 1), shift_term(t, k, 2));
            x2 = csa25(shift_term(t, k, 3), shift_term(t, k, 4), shift_term(t, k, 5));
            x3 = csa25(x1[24:0], x1[49:25], x2[24:0]);
            div_tree = csa25(x3[24:0], x3[49:25], x2[49:25]);
        end
    endfunction

    // T registers, which the terms done at or after the ceiling decision share with their quotients
    wire [9*25-1:0] t_val;

    // Division units. A unit reads T from its register in the cycle after the start, while the
    // register still holds T, and gives the quotient in that cycle. The pick follows the start slot
    // alone, since only a valid update takes the quotient, and k is delayed to stay that of the start.
    reg [8:0] takes;
    reg [3:0] k_late;

    genvar x;
    generate
        for (x = 0; x < 9; x = x + 1) begin : g_take
            localparam integer SOFF = {26'd0, DIV_TABLE[x*8 +: 6]};
            always @(posedge clk)
                takes[x] <= {28'd0, slot} == SOFF % II;
        end
    endgenerate

    always @(posedge clk)
        k_late <= cfg_k;

    generate
        for (u = 0; u < UNITS; u = u + 1) begin : g_unit
            reg [24:0] pick;
            integer n;
            always @(*) begin
                pick = 25'd0;
                for (n = 0; n < 9; n = n + 1)
                    if ({30'd0, DIV_TABLE[n*8+6 +: 2]} == u && takes[n])
                        pick = pick | t_val[25*n +: 25];
            end

            wire [49:0] rows = div_tree(pick, k_late);
            assign div_out[25*u +: 25] = rows[24:0] + rows[49:25];
        end
    endgenerate

    // Ceiling rule, from the diagonal quotients in their registers or from the unit that finishes
    // in the decision cycle
    wire [9*25-1:0] d_use;
    wire [2:0]      over;

    generate
        for (x = 0; x < 3; x = x + 1) begin : g_over
            localparam integer UNIT = {30'd0, DIV_TABLE[x*8+6 +: 2]};
            localparam integer SOFF = {26'd0, DIV_TABLE[x*8 +: 6]};
            wire [24:0] d_now = (SOFF + 1 == DECIDE) ? div_out[25*UNIT +: 25] : d_use[25*x +: 25];
            assign over[x] = $signed(d_now) > 25'sd8388607;
        end
    endgenerate

    wire ceiling_now = |over;
    reg  ceiling_held;

    always @(posedge clk) begin
        if (hit(slot, lane_valid, DECIDE))
            ceiling_held <= ceiling_now;
    end

    // Quotients. A term done before the decision holds its quotient, and the ceiling rule picks
    // between it and T at the write. A later term takes its quotient into the T register unless the
    // ceiling rule holds, and one done in the write cycle goes straight to the write data.
    wire [9*25-1:0] t_use;

    generate
        for (x = 0; x < 9; x = x + 1) begin : g_quot
            localparam integer UNIT = {30'd0, DIV_TABLE[x*8+6 +: 2]};
            localparam integer SOFF = {26'd0, DIV_TABLE[x*8 +: 6]};
            wire done = hit(slot, lane_valid, SOFF + 1);
            wire [24:0] quotient_now = div_out[25*UNIT +: 25];
            reg  [24:0] t_reg;

            assign t_val[25*x +: 25] = t_reg;

            if (SOFF + 1 < DECIDE) begin : g_held
                reg [24:0] quotient;
                always @(posedge clk) begin
                    if (t_fire[x])
                        t_reg <= t_merge[25*x +: 25];
                    if (done)
                        quotient <= quotient_now;
                end
                assign d_use[25*x +: 25] = quotient;
                assign t_use[25*x +: 25] = ceiling_held ? t_reg : quotient;
            end else if (SOFF + 1 < WC) begin : g_shared
                wire ceiling = (SOFF + 1 == DECIDE) ? ceiling_now : ceiling_held;
                always @(posedge clk) begin
                    if (t_fire[x])
                        t_reg <= t_merge[25*x +: 25];
                    else if (done && !ceiling)
                        t_reg <= quotient_now;
                end
                assign d_use[25*x +: 25] = 25'd0;
                assign t_use[25*x +: 25] = t_reg;
            end else begin : g_bypass
                always @(posedge clk) begin
                    if (t_fire[x])
                        t_reg <= t_merge[25*x +: 25];
                end
                assign d_use[25*x +: 25] = 25'd0;
                assign t_use[25*x +: 25] = ceiling_held ? t_reg : quotient_now;
            end
        end
    endgenerate

    // Saturation, and the floor of the diagonal terms
    reg [23:0] term;

    always @(*) begin
        floored = 3'd0;
        for (i = 0; i < 9; i = i + 1) begin
            term = sat24(t_use[25*i +: 25]);
            if (i < 3 && $signed(term) < $signed({1'b0, cfg_floor})) begin
                term = {1'b0, cfg_floor};
                floored[i] = 1'b1;
            end
            p_final[24*i +: 24] = term;
        end
    end

    // Filter lanes: one accumulator for each half, by edge after the sample. The rotation adds its
    // products to 2^14; the filter starts from d 2^15 + 2^14 - 1 and subtracts its six products of
    // each half as inverted terms, whose six carries the base holds.
    localparam integer FW = 38;

    wire [FW-1:0] fp0 = {{(FW-36){prod[35]}}, prod[35:0]};
    wire [FW-1:0] fp1 = {{(FW-36){prod[71]}}, prod[71:36]};
    wire          rotating = og[8] | og[9];
    wire [FW-1:0] term0 = rotating ? fp0 : ~fp0;
    wire [FW-1:0] term1 = rotating ? fp1 : ~fp1;
    wire [FW-1:0] round_base = 38'd16384;
    reg  [15:0]   d_i;
    reg  [15:0]   d_q;
    wire [FW-1:0] d_base_i = {{(FW-31){d_i[15]}}, d_i, 15'd16389};
    wire [FW-1:0] d_base_q = {{(FW-31){d_q[15]}}, d_q, 15'd16389};
    reg  [FW-1:0] f_acc_i;
    reg  [FW-1:0] f_acc_q;

    wire [FW-1:0] f_from_i = og[8] ? round_base : og[15] ? d_base_i : f_acc_i;
    wire [FW-1:0] f_from_q = og[8] ? round_base : og[14] ? d_base_q : f_acc_q;
    wire          take0_i = og[8] | og[9] | og[15] | og[16] | og[17] | og[18];
    wire          take1_i = og[16] | og[18];
    wire          take0_q = og[8] | og[15] | og[16] | og[18];
    wire          take1_q = og[8] | og[14] | og[15] | og[17];
    wire [FW-1:0] f_sum_i = f_from_i + (take0_i ? term0 : {FW{1'b0}}) + (take1_i ? term1 : {FW{1'b0}});
    wire [FW-1:0] f_sum_q = f_from_q + (take0_q ? term0 : {FW{1'b0}}) + (take1_q ? term1 : {FW{1'b0}});

    // Take the sums in every cycle. Each read of an accumulator follows the cycle that formed its
    // sum, and an idle cycle adds nothing to it.
    always @(posedge clk) begin
        f_acc_i <= f_sum_i;
        f_acc_q <= f_sum_q;
    end

    // Rotation: x' = sat(round(x (cos + j sin), 15), 16)
    always @(posedge clk) begin
        if (og[9]) begin
            rot_i <= sat16({{17{f_sum_i[FW-1]}}, f_sum_i[FW-1:15]});
            rot_q <= sat16({{17{f_sum_q[FW-1]}}, f_sum_q[FW-1:15]});
        end
    end

    // Error: e = sat(d - round(y, 15), 16) = sat((d 2^15 + 2^14 - 1 - y) >> 15, 16)
    reg  [FW-16:0] e_pre_i;
    reg  [FW-16:0] e_pre_q;

    // Low bits that only carry into the ones kept, and timing bits this module does not use
    wire unused_low = &{1'b0, f_sum_i[14:0], f_sum_q[14:0], og[13], og[11:10], og[7:2],
                        base[7*AW +: AW], base[9*AW +: AW], base[11*AW +: AW], base[13*AW +: AW]};

    // Take the error in every cycle, since only the one formed at edge 18 is read
    always @(posedge clk) begin
        e_pre_i <= f_sum_i[FW-1:15];
        e_pre_q <= f_sum_q[FW-1:15];
    end

    always @(posedge clk) begin
        if (og[12]) begin
            d_i <= ast_i;
            d_q <= ast_q;
        end
        if (og[19]) begin
            res_i <= sat16({{17{e_pre_i[FW-16]}}, e_pre_i});
            res_q <= sat16({{17{e_pre_q[FW-16]}}, e_pre_q});
        end
    end

endmodule
