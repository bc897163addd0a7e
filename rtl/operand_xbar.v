// Operand selection and pre-adders for the lanes

module operand_xbar #(
    parameter integer                LANES       = 8,
    parameter integer                II          = 12,
    parameter integer                OFFS        = 49,
    parameter [6*OFFS*16-1:0]        OP_TABLE    = {6*OFFS*16{1'b0}},
    parameter [13*16-1:0]            MERGE_TABLE = {13*16{1'b0}},
    parameter [6*9-1:0]              GAIN_TABLE  = {6*9{1'b0}}
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire [3:0]               slot,
    input  wire [2:0]               lane_valid,
    input  wire [19:2]              og,
    input  wire                     capture,
`ifdef RFI_SRAM512
    input  wire                     capture_w,
`endif
    input  wire [127:0]             hist_rdata,
    input  wire [119:0]             wgt_rdata,
    input  wire [215:0]             pmat_rdata,
    input  wire [15:0]              wait_xi,
    input  wire [15:0]              wait_xq,
    input  wire [1:0]               wait_c,
    input  wire [15:0]              ref_i,
    input  wire [15:0]              ref_q,
    input  wire [15:0]              sin_now,
    input  wire [15:0]              cos_now,
    input  wire [15:0]              sin,
    input  wire [15:0]              cos,
    input  wire [1:0]               coarse,
    input  wire [15:0]              rot_i,
    input  wire [15:0]              rot_q,
    input  wire [15:0]              err_i,
    input  wire [15:0]              err_q,
    input  wire [101:0]             pi_comb,
    input  wire [(LANES-2)*17-1:0]  k_comb,
    input  wire [16:0]              y1,
    output reg  [LANES*18-1:0]      op_a,
    output reg  [LANES*18-1:0]      op_b,
    output wire [LANES-1:0]         lane_load,
    output wire [(LANES+1)/2-1:0]   pair_en,
    output wire                     lane_clash
);

    localparam integer NU    = LANES - 2;
    localparam integer NSRC  = 112;
    localparam integer UPIN  = 0;
    localparam integer UREG  = 15;
    localparam integer PBASE = 30;
    localparam integer PIB   = 45;
    localparam integer KCOMB = 72;
    localparam integer KREG  = 78;
    localparam integer EB    = 90;
    localparam integer Y1    = 96;
    localparam integer PREG  = 97;

    function automatic [17:0] sx16;
        input [15:0] x;
        begin
            sx16 = {{2{x[15]}}, x};
        end
    endfunction

    function automatic [17:0] sx17;
        input [16:0] x;
        begin
            sx17 = {x[16], x};
        end
    endfunction

    // Offdiagonal P index of the pair i, j
    function automatic integer pair_index;
        input integer i;
        input integer j;
        begin
            pair_index = (i + j) - 1;
        end
    endfunction

    // Source of operand A and B of an update op, by entry
    function automatic integer src_a;
        input [10:0] entry;
        integer op;
        integer pv;
        integer kv;
        integer ev;
        integer ub;
        integer pb;
        integer c;
        integer i;
        integer j;
        integer q;
        begin
            op = {26'd0, entry[5:0]};
            pv = PIB + 9 * {30'd0, entry[7:6]};
            kv = entry[8] ? KREG : KCOMB;
            ev = entry[9] ? EB + 3 : EB;
            ub = entry[10] ? UREG : UPIN;
            pb = entry[10] ? PREG : PBASE;
            src_a = 0;
            if (op >= 1 && op <= 18) begin
                c = (op - 1) % 6;
                i = (c < 2) ? 0 : (c < 4) ? 1 : 2;
                j = (c == 0) ? 1 : (c == 1 || c == 3) ? 2 : (c == 2 || c == 4) ? 0 : 1;
                q = pair_index(i, j);
                if (op <= 6)
                    src_a = ub + 5 * j;
                else if (op <= 12)
                    src_a = pb + 3 + 4 * q;
                else
                    src_a = pb + 4 + 4 * q;
            end else if (op <= 24) begin
                src_a = pb + (op - 19) / 2;
            end else if (op <= 30) begin
                src_a = UREG + 5 * ((op - 25) / 2) + (op - 25) % 2;
            end else if (op <= 36) begin
                src_a = pv + op - 31;
            end else if (op <= 42) begin
                src_a = kv + op - 37;
            end else if (op <= 51) begin
                q = (op - 43) % 3;
                i = (q == 2) ? 1 : 0;
                j = (q == 0) ? 1 : 2;
                if (op <= 45)
                    src_a = kv + 2 * i;
                else if (op <= 48)
                    src_a = pv + 2 * j;
                else
                    src_a = pv + 2 * j + 1;
            end else if (op <= 60) begin
                j = (op - 52) % 3;
                if (op <= 54)
                    src_a = kv + 2 * j;
                else if (op <= 57)
                    src_a = ev;
                else
                    src_a = ev + 1;
            end
        end
    endfunction

    function automatic integer src_b;
        input [9:0] entry;
        integer op;
        integer pv;
        integer ev;
        integer ub;
        integer pb;
        integer c;
        integer i;
        integer j;
        integer q;
        begin
            op = {26'd0, entry[5:0]};
            pv = PIB + 9 * {30'd0, entry[7:6]};
            ev = entry[8] ? EB + 3 : EB;
            ub = entry[9] ? UREG : UPIN;
            pb = entry[9] ? PREG : PBASE;
            src_b = 0;
            if (op >= 1 && op <= 18) begin
                c = (op - 1) % 6;
                i = (c < 2) ? 0 : (c < 4) ? 1 : 2;
                j = (c == 0) ? 1 : (c == 1 || c == 3) ? 2 : (c == 2 || c == 4) ? 0 : 1;
                q = pair_index(i, j);
                if (op <= 6)
                    src_b = (i < j) ? pb + 5 + 4 * q : pb + 6 + 4 * q;
                else if (op <= 12)
                    src_b = ub + 5 * j + 2;
                else
                    src_b = (i < j) ? ub + 5 * j + 4 : ub + 5 * j + 3;
            end else if (op <= 24) begin
                src_b = ub + 5 * ((op - 19) / 2) + (op - 19) % 2;
            end else if (op <= 30) begin
                src_b = pv + op - 25;
            end else if (op <= 36) begin
                src_b = Y1;
            end else if (op <= 42) begin
                src_b = pv + op - 37;
            end else if (op <= 51) begin
                q = (op - 43) % 3;
                i = (q == 2) ? 1 : 0;
                j = (q == 0) ? 1 : 2;
                if (op <= 45)
                    src_b = pv + 6 + j;
                else if (op <= 48)
                    src_b = KREG + 6 + i;
                else
                    src_b = KREG + 9 + i;
            end else if (op <= 60) begin
                j = (op - 52) % 3;
                if (op <= 54)
                    src_b = ev + 2;
                else if (op <= 57)
                    src_b = KREG + 6 + j;
                else
                    src_b = KREG + 9 + j;
            end
        end
    endfunction

    // Offset of slot s in the update of age a
    function automatic integer offset_of;
        input integer s;
        input integer a;
        begin
            offset_of = (s == 0) ? (a + 1) * II : a * II + s;
        end
    endfunction

    // Entry that lane l issues at slot s, from the one age that books it
    function automatic [15:0] slot_entry;
        input integer l;
        input integer s;
        integer a;
        begin
            slot_entry = 16'd0;
            for (a = 0; a < 3; a = a + 1)
                if (OP_TABLE[(l*OFFS + offset_of(s, a))*16 +: 6] != 6'd0)
                    slot_entry = OP_TABLE[(l*OFFS + offset_of(s, a))*16 +: 16];
        end
    endfunction

    function automatic integer slot_books;
        input integer l;
        input integer s;
        integer a;
        begin
            slot_books = 0;
            for (a = 0; a < 3; a = a + 1)
                if (OP_TABLE[(l*OFFS + offset_of(s, a))*16 +: 6] != 6'd0)
                    slot_books = slot_books + 1;
        end
    endfunction

    // Slot whose operands an idle slot takes, the nearest booked one in the select tree.
    // A lane loads only in its booked slots, so what it sees in the others is free.
    function automatic integer fill_slot;
        input integer l;
        input integer s;
        integer d;
        integer t;
        begin
            fill_slot = -1;
            for (d = 0; d < 16; d = d + 1) begin
                t = s ^ d;
                if (fill_slot < 0 && t < II && slot_books(l, t) != 0)
                    fill_slot = t;
            end
            if (fill_slot < 0)
                fill_slot = 0;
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

    // Load offsets of the held copies: taps and P17, pi, k, then e
    localparam integer NLOAD = 15;

    // The taps and P17 are copied once both words of the pair read at F are in
`ifdef RFI_SRAM512
    localparam integer TAP_LOAD = 4;
`else
    localparam integer TAP_LOAD = 3;
`endif

    function automatic integer load_offset;
        input integer n;
        begin
            if (n == 0)
                load_offset = TAP_LOAD;
            else if (n <= 3)
                load_offset = {26'd0, MERGE_TABLE[(n-1)*16+10 +: 6]};
            else if (n <= 6)
                load_offset = {26'd0, MERGE_TABLE[(n-4)*16+10 +: 6]} + II;
            else if (n <= 12)
                load_offset = {26'd0, GAIN_TABLE[(n-7)*9 +: 6]};
            else if (n == 13)
                load_offset = 11;
            else
                load_offset = 11 + II;
        end
    endfunction

    // First copy that loads at the same offset
    function automatic integer load_owner;
        input integer n;
        integer m;
        begin
            load_owner = n;
            for (m = n - 1; m >= 0; m = m - 1)
                if (load_offset(m) == load_offset(n))
                    load_owner = m;
        end
    endfunction

    // Count the gated clocks below copy n, one per distinct offset
    function automatic integer gate_count;
        input integer n;
        integer m;
        begin
            gate_count = 0;
            for (m = 0; m < n; m = m + 1)
                if (load_owner(m) == m)
                    gate_count = gate_count + 1;
        end
    endfunction

    function automatic integer gate_of;
        input integer n;
        begin
            gate_of = gate_count(load_owner(n));
        end
    endfunction

    localparam integer NGATE   = gate_count(NLOAD);
    localparam integer TAP_CLK = gate_of(0);
    localparam integer E0_CLK  = gate_of(13);
    localparam integer E1_CLK  = gate_of(14);

    // Gate the copies' clocks by load offset
    wire [NGATE-1:0] copy_clk;

    genvar g;
    generate
        for (g = 0; g < NLOAD; g = g + 1) begin : g_copy_gate
            localparam integer OFFSET = load_offset(g);
            localparam integer GATE   = gate_of(g);
            if (load_owner(g) == g) begin : g_gate
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (hit(slot, lane_valid, OFFSET)),
                    .test_enable (scan_en),
                    .gclk        (copy_clk[GATE])
                );
            end
        end
    endgenerate

    // Taps u_j = h[c + j] from the history read at F, with x' in front, and their copy
    wire [159:0] h_update = {hist_rdata, wait_xq, wait_xi};
    reg  [95:0]  u_reg;
    reg  [95:0]  u_pin;

    always @(*) begin
        case (wait_c)
            2'd0:    u_pin = h_update[95:0];
            2'd1:    u_pin = h_update[127:32];
            default: u_pin = h_update[159:64];
        endcase
    end

    // Retime P17 from the SRAM pin register next to the lanes, so that no read data crosses the die
    // and the crossbar in one cycle
    reg  [152:0] p_reg;

    always @(posedge copy_clk[TAP_CLK]) begin : load_taps
        integer n;
        u_reg <= u_pin;
        for (n = 0; n < 3; n = n + 1) begin
            p_reg[17*n +: 17] <= pmat_rdata[24*n+7 +: 17];
            p_reg[51+34*n +: 17] <= pmat_rdata[72+48*n+7 +: 17];
            p_reg[68+34*n +: 17] <= pmat_rdata[96+48*n+7 +: 17];
        end
    end

    // Copies of pi, k and e
    wire [101:0] pi_r0;
    wire [101:0] pi_r1;
    wire [101:0] k_reg;
    reg  [31:0]  e_r0;
    reg  [31:0]  e_r1;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_pi_copy
            localparam integer COPY0_CLK = gate_of(1 + g);
            localparam integer COPY1_CLK = gate_of(4 + g);
            reg [33:0] copy0;
            reg [33:0] copy1;
            always @(posedge copy_clk[COPY1_CLK]) begin
                copy1 <= copy0;
            end
            always @(posedge copy_clk[COPY0_CLK]) begin
                copy0 <= pi_comb[34*g +: 34];
            end
            assign pi_r0[34*g +: 34] = copy0;
            assign pi_r1[34*g +: 34] = copy1;
        end

        for (g = 0; g < 6; g = g + 1) begin : g_k_copy
            localparam integer K_LANE   = {29'd0, GAIN_TABLE[g*9+6 +: 3]};
            localparam integer COPY_CLK = gate_of(7 + g);
            reg [16:0] copy;
            always @(posedge copy_clk[COPY_CLK]) begin
                copy <= k_comb[17*K_LANE +: 17];
            end
            assign k_reg[17*g +: 17] = copy;
        end
    endgenerate

    always @(posedge copy_clk[E1_CLK]) begin
        e_r1 <= e_r0;
    end

    always @(posedge copy_clk[E0_CLK]) begin
        e_r0 <= {err_q, err_i};
    end

    // Source bus
    reg  [NSRC*18-1:0] src;
    reg  [16:0]        p_re;
    reg  [16:0]        p_im;
    reg  [17:0]        x;
    reg  [17:0]        y;
    integer n;
    integer v;

    always @(*) begin
        src = {NSRC*18{1'b0}};

        // Taps and their sums, from the pin and from the copy
        for (n = 0; n < 3; n = n + 1) begin
            x = sx16(u_pin[32*n +: 16]);
            y = sx16(u_pin[32*n+16 +: 16]);
            src[(UPIN+5*n)*18 +: 18]   = x;
            src[(UPIN+5*n+1)*18 +: 18] = y;
            src[(UPIN+5*n+2)*18 +: 18] = y - x;
            src[(UPIN+5*n+3)*18 +: 18] = x + y;
            src[(UPIN+5*n+4)*18 +: 18] = -(x + y);
            x = sx16(u_reg[32*n +: 16]);
            y = sx16(u_reg[32*n+16 +: 16]);
            src[(UREG+5*n)*18 +: 18]   = x;
            src[(UREG+5*n+1)*18 +: 18] = y;
            src[(UREG+5*n+2)*18 +: 18] = y - x;
            src[(UREG+5*n+3)*18 +: 18] = x + y;
            src[(UREG+5*n+4)*18 +: 18] = -(x + y);
        end

        // P17 = P >> 7 from the pin, with the sums of its parts
        for (n = 0; n < 3; n = n + 1) begin
            src[(PBASE+n)*18 +: 18] = sx17(pmat_rdata[24*n+7 +: 17]);
            p_re = pmat_rdata[72+48*n+7 +: 17];
            p_im = pmat_rdata[96+48*n+7 +: 17];
            src[(PBASE+3+4*n)*18 +: 18] = sx17(p_re);
            src[(PBASE+4+4*n)*18 +: 18] = sx17(p_im);
            src[(PBASE+5+4*n)*18 +: 18] = sx17(p_re) + sx17(p_im);
            src[(PBASE+6+4*n)*18 +: 18] = sx17(p_re) - sx17(p_im);
            src[(PREG+n)*18 +: 18] = sx17(p_reg[17*n +: 17]);
            p_re = p_reg[51+34*n +: 17];
            p_im = p_reg[68+34*n +: 17];
            src[(PREG+3+4*n)*18 +: 18] = sx17(p_re);
            src[(PREG+4+4*n)*18 +: 18] = sx17(p_im);
            src[(PREG+5+4*n)*18 +: 18] = sx17(p_re) + sx17(p_im);
            src[(PREG+6+4*n)*18 +: 18] = sx17(p_re) - sx17(p_im);
        end

        // pi as merged, and its two copies
        for (v = 0; v < 3; v = v + 1) begin
            for (n = 0; n < 6; n = n + 1) begin
                if (v == 0)
                    src[(PIB+n)*18 +: 18] = sx17(pi_comb[17*n +: 17]);
                else if (v == 1)
                    src[(PIB+9+n)*18 +: 18] = sx17(pi_r0[17*n +: 17]);
                else
                    src[(PIB+18+n)*18 +: 18] = sx17(pi_r1[17*n +: 17]);
            end
            for (n = 0; n < 3; n = n + 1) begin
                if (v == 0)
                    src[(PIB+6+n)*18 +: 18] = sx17(pi_comb[34*n +: 17]) - sx17(pi_comb[34*n+17 +: 17]);
                else if (v == 1)
                    src[(PIB+15+n)*18 +: 18] = sx17(pi_r0[34*n +: 17]) - sx17(pi_r0[34*n+17 +: 17]);
                else
                    src[(PIB+24+n)*18 +: 18] = sx17(pi_r1[34*n +: 17]) - sx17(pi_r1[34*n+17 +: 17]);
            end
        end

        // k from the finishers and from its copy
        for (n = 0; n < 6; n = n + 1) begin
            src[(KCOMB+n)*18 +: 18] = sx17(k_comb[17*({29'd0, GAIN_TABLE[n*9+6 +: 3]} % NU) +: 17]);
            src[(KREG+n)*18 +: 18]  = sx17(k_reg[17*n +: 17]);
        end
        for (n = 0; n < 3; n = n + 1) begin
            src[(KREG+6+n)*18 +: 18] = sx17(k_reg[34*n+17 +: 17]) - sx17(k_reg[34*n +: 17]);
            src[(KREG+9+n)*18 +: 18] = sx17(k_reg[34*n +: 17]) + sx17(k_reg[34*n+17 +: 17]);
        end

        // e and its difference
        src[EB*18 +: 18]       = sx16(e_r0[15:0]);
        src[(EB+1)*18 +: 18]   = sx16(e_r0[31:16]);
        src[(EB+2)*18 +: 18]   = sx16(e_r0[15:0]) - sx16(e_r0[31:16]);
        src[(EB+3)*18 +: 18]   = sx16(e_r1[15:0]);
        src[(EB+4)*18 +: 18]   = sx16(e_r1[31:16]);
        src[(EB+5)*18 +: 18]   = sx16(e_r1[15:0]) - sx16(e_r1[31:16]);

        src[Y1*18 +: 18] = {1'b0, y1};
    end

    // Update lanes. A lane has at most one op per slot over the three ages in flight, and
    // lane_valid only decides its load, so the slot alone can select the operands.
    wire [NU-1:0] u_load;
    wire [NU-1:0] u_clash;
    wire [NU*18-1:0] u_a;
    wire [NU*18-1:0] u_b;

    genvar l;
    genvar s;
    genvar a;
    generate
        for (l = 0; l < NU; l = l + 1) begin : g_lane
            wire [II*3-1:0] hits;
            wire [2:0]      booked;

            for (s = 0; s < II; s = s + 1) begin : g_slot
                // Stop elaboration if two ages book this lane and slot
                if (slot_books(l, s) > 1) begin : g_book_check
                    lane_slot_booked_twice u_stop ();
                end
                for (a = 0; a < 3; a = a + 1) begin : g_age
                    localparam [15:0] ENTRY = OP_TABLE[(l*OFFS + offset_of(s, a))*16 +: 16];
                    assign hits[s*3+a] = (ENTRY[5:0] != 6'd0) && (slot == s) && lane_valid[a];
                end
            end

            for (a = 0; a < 3; a = a + 1) begin : g_book
                wire [II-1:0] per_slot;
                for (s = 0; s < II; s = s + 1) begin : g_bit
                    assign per_slot[s] = hits[s*3+a];
                end
                assign booked[a] = |per_slot;
            end

            // Select the operands. At twelve slots most lanes idle in two or more, and a select on the
            // slot value alone is smaller; at 13 and 16 slots the OR over the booked candidates is.
            if (II <= 12) begin : g_by_slot
                wire [16*18-1:0] pick_a;
                wire [16*18-1:0] pick_b;

                // Idle slots repeat a booked one to shrink the select
                for (s = 0; s < 16; s = s + 1) begin : g_pick
                    localparam [15:0]  ENTRY = slot_entry(l, fill_slot(l, s));
                    localparam integer IA    = src_a(ENTRY[10:0]);
                    localparam integer IB    = src_b({ENTRY[10:9], ENTRY[7:0]});
                    assign pick_a[s*18 +: 18] = src[IA*18 +: 18];
                    assign pick_b[s*18 +: 18] = src[IB*18 +: 18];
                end

                assign u_a[l*18 +: 18] = pick_a[slot*18 +: 18];
                assign u_b[l*18 +: 18] = pick_b[slot*18 +: 18];
            end else begin : g_by_hit
                wire [II*3*18-1:0] cand_a;
                wire [II*3*18-1:0] cand_b;
                reg  [17:0]        sel_a;
                reg  [17:0]        sel_b;
                integer m;

                for (s = 0; s < II * 3; s = s + 1) begin : g_cand
                    localparam [15:0]  ENTRY = OP_TABLE[(l*OFFS + offset_of(s / 3, s % 3))*16 +: 16];
                    localparam integer IA    = src_a(ENTRY[10:0]);
                    localparam integer IB    = src_b({ENTRY[10:9], ENTRY[7:0]});
                    assign cand_a[s*18 +: 18] = (ENTRY[5:0] != 6'd0) ? src[IA*18 +: 18] : 18'd0;
                    assign cand_b[s*18 +: 18] = (ENTRY[5:0] != 6'd0) ? src[IB*18 +: 18] : 18'd0;
                end

                always @(*) begin
                    sel_a = 18'd0;
                    sel_b = 18'd0;
                    for (m = 0; m < II * 3; m = m + 1) begin
                        if (hits[m]) begin
                            sel_a = sel_a | cand_a[m*18 +: 18];
                            sel_b = sel_b | cand_b[m*18 +: 18];
                        end
                    end
                end

                assign u_a[l*18 +: 18] = sel_a;
                assign u_b[l*18 +: 18] = sel_b;
            end

            assign u_load[l] = |hits;
            assign u_clash[l] = (booked[0] & booked[1]) | (booked[0] & booked[2]) | (booked[1] & booked[2]);
        end
    endgenerate

    // Filter lanes: capture taps and w17 from the output path's read
    reg  [95:0]  cap_u;
    reg  [101:0] cap_w;
    reg  [1:0]   cap_c;

    // Tap 0 at a coarse delay of 0 is x', which is not read, so it takes a zero here
    reg  [95:0]  cap_taps;

    always @(*) begin
        case (coarse)
            2'd0:    cap_taps = {hist_rdata[63:0], 32'd0};
            2'd1:    cap_taps = hist_rdata[95:0];
            default: cap_taps = hist_rdata[127:32];
        endcase
    end

    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

`ifdef RFI_SRAM512
    // History and weights arrive in cycles of their own
    wire capture_w_clk;

    clock_gate u_capture_w_gate (
        .clk         (clk),
        .enable      (capture_w),
        .test_enable (scan_en),
        .gclk        (capture_w_clk)
    );

    always @(posedge capture_clk) begin
        cap_u <= cap_taps;
        cap_c <= coarse;
    end

    always @(posedge capture_w_clk) begin : capture_weights
        integer j;
        for (j = 0; j < 3; j = j + 1) begin
            cap_w[34*j +: 17] <= wgt_rdata[40*j+3 +: 17];
            cap_w[34*j+17 +: 17] <= wgt_rdata[40*j+23 +: 17];
        end
    end
`else
    always @(posedge capture_clk) begin : capture_taps
        integer j;
        cap_u <= cap_taps;
        for (j = 0; j < 3; j = j + 1) begin
            cap_w[34*j +: 17] <= wgt_rdata[40*j+3 +: 17];
            cap_w[34*j+17 +: 17] <= wgt_rdata[40*j+23 +: 17];
        end
        cap_c <= coarse;
    end
`endif

    // Tap 0 is x' itself when the coarse delay is 0
    wire [31:0] fu0 = (cap_c == 2'd0) ? {rot_q, rot_i} : cap_u[31:0];
    wire [17:0] fui [0:2];
    wire [17:0] fuq [0:2];
    wire [17:0] fwi [0:2];
    wire [17:0] fwq [0:2];

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_ftap
            wire [31:0] uu = (g == 0) ? fu0 : cap_u[32*g +: 32];
            assign fui[g] = sx16(uu[15:0]);
            assign fuq[g] = sx16(uu[31:16]);
            assign fwi[g] = sx17(cap_w[34*g +: 17]);
            assign fwq[g] = sx17(cap_w[34*g+17 +: 17]);
        end
    endgenerate

    wire [17:0] xi = sx16(ref_i);
    wire [17:0] xq = sx16(ref_q);
    wire [17:0] cs_now = sx16(cos_now);
    wire [17:0] sn_now = sx16(sin_now);
    wire [17:0] cs = sx16(cos);
    wire [17:0] sn = sx16(sin);

    // Filter lane work by edge after the sample: rotation at 5 and 6, filter at 11 to 15.
    // Operand B is the sum of two selected terms, a difference taking the inverted term and a carry.
    reg  [17:0] f0_a;
    reg  [17:0] f0_x;
    reg  [17:0] f0_y;
    reg  [17:0] f1_a;
    reg  [17:0] f1_x;
    reg  [17:0] f1_y;
    wire        f0_load = og[5] | og[6] | og[12] | og[13] | og[14] | og[15];
    wire        f1_load = og[5] | og[11] | og[12] | og[13] | og[14] | og[15];
    wire        f0_carry = og[12] | og[13] | og[15];
    wire        f1_carry = og[5] | og[11] | og[12] | og[14];
    wire [17:0] cs_sn_negated = -(cs + sn);

    always @(*) begin
        f0_a = 18'd0;
        f0_x = 18'd0;
        f0_y = 18'd0;
        if (og[5]) begin
            f0_a = cs_now;
            f0_x = xi;
            f0_y = xq;
        end
        if (og[6]) begin
            f0_a = f0_a | xq;
            f0_x = f0_x | cs_sn_negated;
        end
        if (og[12]) begin
            f0_a = f0_a | fui[1];
            f0_x = f0_x | fwi[1];
            f0_y = f0_y | ~fwq[1];
        end
        if (og[13]) begin
            f0_a = f0_a | fui[2];
            f0_x = f0_x | fwi[2];
            f0_y = f0_y | ~fwq[2];
        end
        if (og[14]) begin
            f0_a = f0_a | fwq[1];
            f0_x = f0_x | fui[1];
            f0_y = f0_y | fuq[1];
        end
        if (og[15]) begin
            f0_a = f0_a | fui[0];
            f0_x = f0_x | fwi[0];
            f0_y = f0_y | ~fwq[0];
        end
    end

    always @(*) begin
        f1_a = 18'd0;
        f1_x = 18'd0;
        f1_y = 18'd0;
        if (og[5]) begin
            f1_a = xi;
            f1_x = sn_now;
            f1_y = ~cs_now;
        end
        if (og[11]) begin
            f1_a = f1_a | fwi[1];
            f1_x = f1_x | fuq[1];
            f1_y = f1_y | ~fui[1];
        end
        if (og[12]) begin
            f1_a = f1_a | fwi[2];
            f1_x = f1_x | fuq[2];
            f1_y = f1_y | ~fui[2];
        end
        if (og[13]) begin
            f1_a = f1_a | fwq[2];
            f1_x = f1_x | fui[2];
            f1_y = f1_y | fuq[2];
        end
        if (og[14]) begin
            f1_a = f1_a | fwi[0];
            f1_x = f1_x | fuq[0];
            f1_y = f1_y | ~fui[0];
        end
        if (og[15]) begin
            f1_a = f1_a | fwq[0];
            f1_x = f1_x | fui[0];
            f1_y = f1_y | fuq[0];
        end
    end

    wire [17:0] f0_b = f0_x + f0_y + {17'd0, f0_carry};
    wire [17:0] f1_b = f1_x + f1_y + {17'd0, f1_carry};

    // Two samples on one filter lane in a cycle
    wire [5:0] f0_book = {og[5], og[6], og[12], og[13], og[14], og[15]};
    wire [5:0] f1_book = {og[5], og[11], og[12], og[13], og[14], og[15]};
    wire       f_clash = ((f0_book & (f0_book - 6'd1)) != 6'd0) | ((f1_book & (f1_book - 6'd1)) != 6'd0);

    assign lane_clash = f_clash | (|u_clash);

    always @(*) begin
        op_a = {u_a, f1_a, f0_a};
        op_b = {u_b, f1_b, f0_b};
    end

    assign lane_load = {u_load, f1_load, f0_load};

    // Sources and timing bits that a lane count leaves unused
    wire unused_sources = &{1'b0, src, og[19:16], og[10:7], og[4:2]};

    // Clock a lane pair for the two product stages after every issue. The
    // pair's gate takes its enable from registers alone, because the issue
    // decode is too late for the gate. The issue edge itself needs no pulse:
    // the stages would only take again the values that they hold.
    reg  [LANES-1:0] load_d1;
    reg  [LANES-1:0] load_d2;
    wire [LANES-1:0] load_any = load_d1 | load_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_d1 <= {LANES{1'b0}};
            load_d2 <= {LANES{1'b0}};
        end else begin
            load_d1 <= lane_load;
            load_d2 <= load_d1;
        end
    end

    generate
        for (g = 0; g < LANES / 2; g = g + 1) begin : g_pair
            assign pair_en[g] = load_any[2*g] | load_any[2*g+1];
        end
        if (LANES % 2 == 1) begin : g_single
            assign pair_en[LANES/2] = load_any[LANES-1];
        end
    endgenerate

endmodule
