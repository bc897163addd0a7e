// Update sequencer and output path

module update_seq #(
    parameter integer LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
`ifdef RFI_SRAM512
    input  wire         test_mode,
`endif
    input  wire         smp_valid,
    input  wire         smp_grant,
    input  wire [7:0]   smp_chan,
    input  wire [15:0]  smp_ast_i,
    input  wire [15:0]  smp_ast_q,
    input  wire [15:0]  smp_ref_i,
    input  wire [15:0]  smp_ref_q,
    input  wire         smp_gap,
    input  wire         smp_bypass,
    input  wire         smp_freeze,
    input  wire [15:0]  str_sin,
    input  wire [15:0]  str_cos,
    input  wire [1:0]   str_coarse,
    input  wire [3:0]   cfg_k,
    input  wire [22:0]  cfg_delta,
    input  wire [22:0]  cfg_floor,
    input  wire         init_cmd,
    output reg          res_valid,
    output wire [15:0]  res_i,
    output wire [15:0]  res_q,
    output wire         sweep_busy,
    output reg          neg_alpha_event,
    output reg          floor_event,
`ifdef RFI_SRAM512
    output reg          hist_en,
    output reg          hist_we,
    output reg  [8:0]   hist_addr,
    output wire [63:0]  hist_wdata,
    input  wire [63:0]  hist_pin,
    input  wire [63:0]  hist_first,
    output reg          wgt_en,
    output reg          wgt_we,
    output reg  [8:0]   wgt_addr,
    output wire [63:0]  wgt_wdata,
    input  wire [63:0]  wgt_pin,
    input  wire [63:0]  wgt_first,
    output reg          pmat_en,
    output reg          pmat_we,
    output reg  [8:0]   pmat_addr,
    output wire [127:0] pmat_wdata,
    input  wire [127:0] pmat_pin,
    input  wire [127:0] pmat_first
`else
    output reg          hist_en,
    output reg          hist_we,
    output reg  [7:0]   hist_addr,
    output reg  [127:0] hist_wdata,
    input  wire [127:0] hist_rdata,
    output reg          wgt_en,
    output reg          wgt_we,
    output reg  [7:0]   wgt_addr,
    output wire [127:0] wgt_wdata,
    input  wire [127:0] wgt_rdata,
    output reg          pmat_en,
    output reg          pmat_we,
    output reg  [7:0]   pmat_addr,
    output wire [255:0] pmat_wdata,
    input  wire [255:0] pmat_rdata
`endif
);

    // Stop elaboration for an unsupported lane count
    generate
        if (LANES < 6 || LANES > 8) begin : g_lanes_check
            lanes_must_be_6_7_or_8 u_stop ();
        end
    endgenerate

`ifdef RFI_SRAM512
    // The port schedule of the 512-word memories is laid out for 8 lanes
    generate
        if (LANES != 8) begin : g_sram512_lanes_check
            sram512_needs_8_lanes u_stop ();
        end
    endgenerate
`endif


    // Lane count as built; an unsupported LANES has stopped elaboration above
    localparam integer SIZE = (LANES >= 6 && LANES <= 8) ? LANES : 8;
    localparam integer NU   = SIZE - 2;
    localparam integer II   = (SIZE == 6) ? 16 : (SIZE == 7) ? 13 : 12;
    localparam integer WC   = (SIZE == 6) ? 36 : 35;
    localparam integer WH   = (SIZE == 6) ? 4 : (SIZE == 7) ? 9 : 11;
    localparam integer OFFS = 49;

    // Schedule tables
`include "rtl/update_schedule.vh"

    // Pack the tables for the crossbar and the sum tree
    function automatic [6*OFFS*16-1:0] pack_ops;
        input integer lanes;
        integer l;
        integer o;
        begin
            pack_ops = {6*OFFS*16{1'b0}};
            for (l = 0; l < 6; l = l + 1)
                for (o = 0; o < OFFS; o = o + 1)
                    pack_ops[(l*OFFS+o)*16 +: 16] = lane_op(lanes, l, o);
`ifdef RFI_SRAM512
            // Products of offset 4 take the taps and P17 from the pin registers
            for (l = 0; l < 6; l = l + 1)
                pack_ops[(l*OFFS+4)*16+10] = 1'b0;
`endif
        end
    endfunction

    function automatic [12*OFFS*20-1:0] pack_acc;
        input integer lanes;
        integer u;
        integer o;
        begin
            pack_acc = 0;
            for (u = 0; u < 12; u = u + 1)
                for (o = 0; o < OFFS; o = o + 1)
                    pack_acc[(u*OFFS+o)*20 +: 20] = unit_acc(lanes, u, o);
        end
    endfunction

    function automatic [13*16-1:0] pack_merge;
        input integer lanes;
        integer r;
        begin
            pack_merge = {13*16{1'b0}};
            for (r = 0; r < 13; r = r + 1)
                pack_merge[r*16 +: 16] = merge_at(lanes, r);
        end
    endfunction

    function automatic [6*9-1:0] pack_gain;
        input integer lanes;
        integer n;
        begin
            pack_gain = {6*9{1'b0}};
            for (n = 0; n < 6; n = n + 1)
                pack_gain[n*9 +: 9] = gain_at(lanes, n);
        end
    endfunction

    function automatic [9*8-1:0] pack_div;
        input integer lanes;
        integer n;
        begin
            pack_div = {9*8{1'b0}};
            for (n = 0; n < 9; n = n + 1)
                pack_div[n*8 +: 8] = divide_at(lanes, n);
        end
    endfunction

    localparam [6*OFFS*16-1:0] OP_TABLE    = pack_ops(SIZE);
    localparam [12*OFFS*20-1:0] ACC_TABLE  = pack_acc(SIZE);
    localparam [13*16-1:0]     MERGE_TABLE = pack_merge(SIZE);
    localparam [6*9-1:0]       GAIN_TABLE  = pack_gain(SIZE);
    localparam [9*8-1:0]       DIV_TABLE   = pack_div(SIZE);

    localparam integer V_OFF   = {26'd0, MERGE_TABLE[3*16+10 +: 6]};
    localparam integer NEG_OFF = V_OFF + 6;
    localparam integer XFER    = WC - II + 1;
    localparam integer REREAD  = XFER - 3;

    // An event at offset o of the update o cycles after its start
    function automatic hit;
        input [3:0]   slot_now;
        input [2:0]   valid;
        input integer offset;
        begin
            hit = ({28'd0, slot_now} == offset % II) && valid[(offset - 1) / II];
        end
    endfunction

    // Frame slot counter
    reg  [3:0] slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= 4'd0;
        else if ({28'd0, slot} == II - 1)
            slot <= 4'd0;
        else
            slot <= slot + 4'd1;
    end

    wire frame_end = (slot == 4'd0);

    // Output path timing: og[n] marks a granted sample in the cycle that ends at its edge n
    reg  [19:3] og_r;
    wire [19:2] og = {og_r, smp_valid & smp_grant};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            og_r <= 17'd0;
        else
            og_r <= og[18:2];
    end

    // Sample fields are valid for one cycle, so take them at edges 2 and 5
    reg  [7:0]  s_chan;
    reg  [15:0] s_ast_i;
    reg  [15:0] s_ast_q;
    reg  [15:0] s_ref_i;
    reg  [15:0] s_ref_q;
    reg         s_gap;
    reg         s_bypass;
    reg         s_freeze;
    reg  [15:0] s_sin;
    reg  [15:0] s_cos;
    reg  [1:0]  s_coarse;

    wire sample_clk;
    wire steer_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (og[2]),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    clock_gate u_steer_gate (
        .clk         (clk),
        .enable      (og[5]),
        .test_enable (scan_en),
        .gclk        (steer_clk)
    );

    always @(posedge sample_clk) begin
        s_chan  <= smp_chan;
        s_ast_i <= smp_ast_i;
        s_ref_i <= smp_ref_i;
        s_ref_q <= smp_ref_q;
    end

    // Keep these on the free-running clock with an enable. The single-clock
    // proofs read them (s_ast_q directly, the flags through the update
    // records) and reject a register on a derived clock.
    always @(posedge clk) begin
        if (og[2]) begin
            s_ast_q  <= smp_ast_q;
            s_gap    <= smp_gap;
            s_bypass <= smp_bypass;
            s_freeze <= smp_freeze;
        end
    end

    always @(posedge steer_clk) begin
        s_sin    <= str_sin;
        s_cos    <= str_cos;
        s_coarse <= str_coarse;
    end

    wire [1:0] coarse_now = og[5] ? str_coarse : s_coarse;

    // Sweep control
    wire       sweep_write;
    wire [7:0] sweep_addr;

    state_init u_state_init (
        .clk         (clk),
        .rst_n       (rst_n),
        .init_cmd    (init_cmd),
        .sweep_busy  (sweep_busy),
        .sweep_write (sweep_write),
        .sweep_addr  (sweep_addr)
    );

    wire cancel = init_cmd | sweep_busy;

    // Update records, one per frame in flight
    reg         pending;
    reg  [7:0]  wait_chan;
    reg         wait_update;
    reg  [2:0]  wait_fill;
    reg  [15:0] wait_xi;
    reg  [15:0] wait_xq;
    reg  [1:0]  wait_c;
    reg         res_flag;
    reg  [2:0]  rec_valid;
    reg  [2:0]  rec_update;
    reg  [2:0]  rec_neg;
    reg  [23:0] rec_chan;
`ifdef RFI_SRAM512
    reg  [8:0]  rec_fill;
`else
    reg  [5:0]  rec_fill;
`endif

    wire start = frame_end && pending && !cancel;
    wire [2:0] lane_valid = rec_valid & rec_update;
    wire [2:0] w_valid = lane_valid & ~rec_neg;

`ifdef RFI_SRAM512
    // Port bookings of the update on the 512-word memories, in cycles after F.
    // Every access is a pair of words of one channel, word 0 and then word 1 in
    // the next cycle.
    localparam integer H_WRITE  = 6;
    localparam integer P_REREAD = 20;
    localparam integer W_REREAD = 23;
    localparam integer W_WRITE  = 30;
    localparam integer P_WRITE  = 34;
    localparam integer P_XFER   = P_REREAD + 4;
    localparam integer W_XFER   = W_REREAD + 4;
    localparam integer SHIFT    = 4;

    // Frame slots that the update books on the history and weight memories.
    // They stay booked with no update in flight, so that the output path
    // reads on the same cycles whatever the traffic.
    localparam [11:0] H_BOOKED = (12'd1 << 0) | (12'd1 << 1) | (12'd1 << (H_WRITE % 12)) |
                                 (12'd1 << ((H_WRITE + 1) % 12));
    localparam [11:0] W_BOOKED = (12'd1 << (W_REREAD % 12)) | (12'd1 << ((W_REREAD + 1) % 12)) |
                                 (12'd1 << (W_WRITE % 12)) | (12'd1 << ((W_WRITE + 1) % 12));

    function automatic integer age;
        input integer offset;
        begin
            age = (offset - 1) / II;
        end
    endfunction

    // A pair may start in a slot when that slot and the next are free
    function automatic pair_free;
        input [11:0] booked;
        input [3:0]  slot_now;
        begin
            pair_free = !booked[slot_now] && !booked[(slot_now == 4'd11) ? 4'd0 : slot_now + 4'd1];
        end
    endfunction

    // Updates that read and write their matrix again
    reg  [2:0] rec_mark;
    wire [2:0] p_needed = rec_valid & (rec_update | rec_mark);

    // Accesses of the update
    wire h_read0   = start;
    wire h_read1   = hit(slot, rec_valid, 1);
    wire h_write0  = hit(slot, rec_valid, H_WRITE);
    wire h_write1  = hit(slot, rec_valid, H_WRITE + 1);
    wire p_read0   = start;
    wire p_read1   = hit(slot, rec_valid, 1);
    wire p_reread0 = hit(slot, p_needed, P_REREAD);
    wire p_reread1 = hit(slot, p_needed, P_REREAD + 1);
    wire p_write0  = hit(slot, p_needed, P_WRITE);
    wire p_write1  = hit(slot, p_needed, P_WRITE + 1);
    wire w_reread0 = hit(slot, rec_valid, W_REREAD);
    wire w_reread1 = hit(slot, rec_valid, W_REREAD + 1);
    wire w_write0  = hit(slot, rec_valid, W_WRITE);
    wire w_write1  = hit(slot, rec_valid, W_WRITE + 1);

    // Output path reads: a pair from the history and a pair from the weights,
    // each starting in the first of cycles 2 to 5 of the sample whose slot and
    // the next are free. No four consecutive slots are closed to a start.
    reg        oh_wait;
    reg        ow_wait;
    reg  [4:1] oh_sent;
    reg  [4:1] ow_sent;
    wire       oh_want = og[2] | oh_wait;
    wire       ow_want = og[2] | ow_wait;
    wire       oh_issue0 = oh_want && pair_free(H_BOOKED, slot);
    wire       ow_issue0 = ow_want && pair_free(W_BOOKED, slot) && !sweep_write;
    wire       oh_issue1 = oh_sent[1];
    wire       ow_issue1 = ow_sent[1];
    wire       oread_late = og[5] && ((oh_want && !oh_issue0) || (ow_want && !ow_issue0));
    wire       capture = oh_sent[4];
    wire       capture_w = ow_sent[4];
    wire       fill_take = ow_sent[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oh_wait <= 1'b0;
            ow_wait <= 1'b0;
            oh_sent <= 4'd0;
            ow_sent <= 4'd0;
        end else begin
            oh_wait <= oh_want && !oh_issue0 && !og[5];
            ow_wait <= ow_want && !ow_issue0 && !og[5];
            oh_sent <= {oh_sent[3:1], oh_issue0};
            ow_sent <= {ow_sent[3:1], ow_issue0};
        end
    end

    // Read data as the base's wide words, from the pin registers and the first
    // words of the pairs. The matrix keeps its diagonal and P12 Q in word 1,
    // which is written last, and the weights their fill count in word 0, which
    // is read first.
    wire [127:0] hist_rdata = {hist_pin, hist_first};
    wire [127:0] wgt_rdata = {5'd0, wgt_first[42:40], wgt_pin[59:20], wgt_pin[19:0], wgt_first[62:43],
                              wgt_first[39:0]};
    wire [127:0] pmat_pair0 = {pmat_first[127:64], pmat_first[63:0]};
    wire [127:0] pmat_pair1 = {pmat_pin[127:64], pmat_pin[63:0]};
    wire [255:0] pmat_rdata = {40'd0, pmat_pair1[95:72], pmat_pair0[119:0], pmat_pair1[71:0]};

    // Fill count of the weight word as read by the output path. Word 0 is in
    // the pin register for one cycle, which may be the record's own.
    reg  [2:0] cap_fill;
    wire [2:0] fill_now = fill_take ? wgt_pin[42:40] : cap_fill;

    always @(posedge clk) begin
        if (fill_take)
            cap_fill <= wgt_pin[42:40];
    end

    wire [2:0] eff_fill = s_gap ? 3'd0 : fill_now;
    wire       filtered = (eff_fill == 3'd4) && !s_bypass;
    wire [2:0] fill_next = (eff_fill >= 3'd4) ? 3'd4 : eff_fill + 3'd1;
`else
    // Output path read of history and weights, in the first free cycle of 2, 3 and 4
    localparam integer WH_AGE = (WH - 1) / II;
    localparam integer WC_AGE = (WC - 1) / II;

    localparam integer REREAD_AGE = (REREAD - 1) / II;

    // The second read of W and P takes slot REREAD % II. With the start and
    // the write-back slots it never makes three busy cycles in a row, so the
    // output path still finds a free cycle among 2, 3 and 4.
    wire hist_write = hit(slot, rec_valid, WH);
    wire wide_write = hit(slot, rec_valid, WC);
    wire pmat_write = wide_write && rec_update[WC_AGE];
    wire reread = hit(slot, rec_valid, REREAD);
    wire pmat_reread = reread && rec_update[REREAD_AGE];
    reg  oread_wait;
    reg  [3:1] ocap;
    wire oread_want = og[2] | oread_wait;
    wire ports_busy = sweep_write | start | hist_write | wide_write | reread;
    wire oread_issue = oread_want && !ports_busy;
    wire oread_late = oread_want && ports_busy && og[4];
    wire capture = ocap[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oread_wait <= 1'b0;
            ocap <= 3'd0;
        end else begin
            oread_wait <= oread_want && ports_busy && !og[4];
            ocap <= {ocap[2:1], oread_issue};
        end
    end

    // Fill count of the weight word as read by the output path
    reg  [2:0] cap_fill;

    always @(posedge clk) begin
        if (capture)
            cap_fill <= wgt_rdata[122:120];
    end

    wire [2:0] eff_fill = s_gap ? 3'd0 : cap_fill;
    wire       filtered = (eff_fill == 3'd4) && !s_bypass;
    wire [2:0] fill_next = (eff_fill >= 3'd4) ? 3'd4 : eff_fill + 3'd1;

`endif

    // Sample record for the update, taken at edge 8
    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (og[8]),
        .test_enable (scan_en),
        .gclk        (record_clk)
    );

    always @(posedge record_clk) begin
        wait_chan <= s_chan;
        wait_fill <= fill_next;
        res_flag  <= filtered;
    end

    // Keep on the free-running clock, since the proof of the matrix reads
    // follows it into the records
    always @(posedge clk) begin
        if (og[8])
            wait_update <= filtered && !s_freeze;
    end

    // x' and coarse delay for the update, taken at edge 11 (edge 12 on the
    // 512-word memories, since their copies load a cycle later, at F + 4)
    wire [15:0] rot_i;
    wire [15:0] rot_q;
    wire        rotated_clk;

    clock_gate u_rotated_gate (
        .clk         (clk),
`ifdef RFI_SRAM512
        .enable      (og[12]),
`else
        .enable      (og[11]),
`endif
        .test_enable (scan_en),
        .gclk        (rotated_clk)
    );

    always @(posedge rotated_clk) begin
        wait_xi <= rot_i;
        wait_xq <= rot_q;
        wait_c  <= s_coarse;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= 1'b0;
        else if (og[8] && !cancel)
            pending <= 1'b1;
        else if (start || cancel)
            pending <= 1'b0;
    end

    // Records shift at every frame boundary
    wire        recip_negative;
    wire        neg_event = hit(slot, lane_valid, NEG_OFF);
    localparam integer NEG_AGE = (NEG_OFF - 1) / II;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid  <= 3'd0;
            rec_update <= 3'd0;
        end else if (cancel) begin
            rec_valid  <= 3'd0;
            rec_update <= 3'd0;
        end else if (frame_end) begin
            rec_valid  <= {rec_valid[1:0], start};
            rec_update <= {rec_update[1:0], start && wait_update};
        end
    end

    wire frame_clk;

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_end),
        .test_enable (scan_en),
        .gclk        (frame_clk)
    );

    always @(posedge frame_clk) begin
        rec_chan <= {rec_chan[15:0], wait_chan};
`ifdef RFI_SRAM512
        rec_fill <= {rec_fill[5:0], wait_fill};
`else
        rec_fill <= {rec_fill[2:0], wait_fill};
`endif
    end

    always @(posedge clk) begin
        if (frame_end)
            rec_neg <= {rec_neg[1:0], 1'b0};
        else if (neg_event)
            rec_neg[NEG_AGE] <= recip_negative;
    end

`ifdef RFI_SRAM512
    // SRAM port requests
    localparam integer H_WRITE_AGE  = age(H_WRITE);
    localparam integer P_REREAD_AGE = age(P_REREAD);
    localparam integer W_REREAD_AGE = age(W_REREAD);
    localparam integer W_WRITE_AGE  = age(W_WRITE);
    localparam integer P_WRITE_AGE  = age(P_WRITE);

    wire [7:0] hw_chan = rec_chan[H_WRITE_AGE*8 +: 8];
    wire [7:0] pr_chan = rec_chan[P_REREAD_AGE*8 +: 8];
    wire [7:0] wr_chan = rec_chan[W_REREAD_AGE*8 +: 8];
    wire [7:0] ww_chan = rec_chan[W_WRITE_AGE*8 +: 8];
    wire [7:0] pw_chan = rec_chan[P_WRITE_AGE*8 +: 8];
    wire [7:0] oread_chan = og[2] ? smp_chan : s_chan;

    wire h_update = h_read0 | h_read1 | h_write0 | h_write1;
    wire h_load = h_update | oh_issue0 | oh_issue1;
    wire w_update = w_reread0 | w_reread1 | w_write0 | w_write1;
    wire w_load_port = sweep_write | w_update | ow_issue0 | ow_issue1;
    wire p_load = sweep_write | p_read0 | p_read1 | p_reread0 | p_reread1 | p_write0 | p_write1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_en <= 1'b0;
            hist_we <= 1'b0;
            wgt_en  <= 1'b0;
            wgt_we  <= 1'b0;
            pmat_en <= 1'b0;
            pmat_we <= 1'b0;
        end else begin
            hist_en <= h_load;
            hist_we <= h_write0 | h_write1;
            wgt_en  <= w_load_port;
            wgt_we  <= sweep_write | w_write0 | w_write1;
            pmat_en <= p_load;
            pmat_we <= sweep_write | p_write0 | p_write1;
        end
    end

    // Addresses: the channel, and the word in bit 0
    wire hist_addr_clk;
    wire wgt_addr_clk;
    wire pmat_addr_clk;

    clock_gate u_hist_addr_gate (
        .clk         (clk),
        .enable      (h_load),
        .test_enable (scan_en),
        .gclk        (hist_addr_clk)
    );

    clock_gate u_wgt_addr_gate (
        .clk         (clk),
        .enable      (w_load_port),
        .test_enable (scan_en),
        .gclk        (wgt_addr_clk)
    );

    clock_gate u_pmat_addr_gate (
        .clk         (clk),
        .enable      (p_load),
        .test_enable (scan_en),
        .gclk        (pmat_addr_clk)
    );

    always @(posedge hist_addr_clk or negedge rst_n) begin
        if (!rst_n)
            hist_addr <= 9'd0;
        else if (h_read0)
            hist_addr <= {wait_chan, 1'b0};
        else if (h_read1)
            hist_addr <= {rec_chan[7:0], 1'b1};
        else if (h_write0 | h_write1)
            hist_addr <= {hw_chan, h_write1};
        else
            hist_addr <= {oread_chan, oh_issue1};
    end

    always @(posedge wgt_addr_clk or negedge rst_n) begin
        if (!rst_n)
            wgt_addr <= 9'd0;
        else if (sweep_write)
            wgt_addr <= {sweep_addr, 1'b0};
        else if (w_reread0 | w_reread1)
            wgt_addr <= {wr_chan, w_reread1};
        else if (w_write0 | w_write1)
            wgt_addr <= {ww_chan, w_write1};
        else
            wgt_addr <= {oread_chan, ow_issue1};
    end

    always @(posedge pmat_addr_clk or negedge rst_n) begin
        if (!rst_n)
            pmat_addr <= 9'd0;
        else if (sweep_write)
            pmat_addr <= {sweep_addr, 1'b1};
        else if (p_read0)
            pmat_addr <= {wait_chan, 1'b0};
        else if (p_read1)
            pmat_addr <= {rec_chan[7:0], 1'b1};
        else if (p_reread0 | p_reread1)
            pmat_addr <= {pr_chan, p_reread1};
        else
            pmat_addr <= {pw_chan, p_write1};
    end

    // Old W and P for the write data
    wire [119:0] w_new;
    wire [2:0]   w_load;
    wire [215:0] p_final;
    wire [2:0]   p_floored;
    wire [215:0] p_initial = {144'd0, 1'b0, cfg_delta, 1'b0, cfg_delta, 1'b0, cfg_delta};

    // History word, shifted once both words of the start read are in. The
    // sweep leaves the history alone, since the fill count of 0 that it
    // writes keeps every old entry out of use until four samples have
    // replaced it.
    wire hist_shift = hit(slot, rec_valid, SHIFT);
    wire hist_data_clk;
    reg  [127:0] hist_word;

    clock_gate u_hist_data_gate (
        .clk         (clk),
        .enable      (hist_shift),
        .test_enable (scan_en),
        .gclk        (hist_data_clk)
    );

    always @(posedge hist_data_clk) begin
        hist_word <= {hist_rdata[95:0], wait_xq, wait_xi};
    end

    // Mark the words that the sweep writes. A marked word makes the other
    // word of its pair read as initial at the second reads.
    reg sweep_mark;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sweep_mark <= 1'b0;
        else
            sweep_mark <= sweep_write;
    end

    wire wgt_marked  = wgt_first[63];
    wire pmat_marked = pmat_pin[127];

    // Note a mark that the state read finds. A sample that is not updated
    // reads and writes its matrix again only to clear it.
    always @(posedge clk) begin
        if (frame_end)
            rec_mark <= {rec_mark[1:0], 1'b0};
        else if (hist_shift)
            rec_mark[0] <= pmat_marked;
    end

    // Write data. The old W and P are read again and taken four cycles after
    // the first word of that read. The 64-cycle grant window keeps every
    // write of the channel out of the interval between the two reads.
    wire         w_xfer = hit(slot, rec_valid, W_XFER);
    wire         p_xfer = hit(slot, p_needed, P_XFER);
    wire         p_final0 = p_write0 && rec_update[P_WRITE_AGE];
    wire         p_final1 = p_write1 && rec_update[P_WRITE_AGE];
    reg  [2:0]   wgt_fill;
    wire [119:0] wgt_taps;
    wire [122:0] wgt_word = {wgt_fill, wgt_taps};
    reg  [119:0] pmat_low;
    reg  [95:0]  pmat_high;
    wire [215:0] pmat_word = {pmat_high[95:72], pmat_low, pmat_high[71:0]};

    // Fill count of the weight word
    always @(posedge clk) begin
        if (sweep_write)
            wgt_fill <= 3'd0;
        else if (w_xfer)
            wgt_fill <= rec_fill[((W_XFER - 1) / II)*3 +: 3];
    end

    // Old weights, with word 1 taken as 0 under a mark
    wire [119:0] wgt_old = {wgt_rdata[119:60] & {60{~wgt_marked}}, wgt_rdata[59:0]};

    // One gate for each tap, which also loads its new weight alone
    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_tap
            reg  [39:0] tap;
            wire        tap_clk;

            clock_gate u_tap_gate (
                .clk         (clk),
                .enable      (sweep_write | w_xfer | w_load[j]),
                .test_enable (scan_en),
                .gclk        (tap_clk)
            );

            always @(posedge tap_clk) begin
                if (sweep_write)
                    tap <= 40'd0;
                else if (w_xfer)
                    tap <= wgt_old[40*j +: 40];
                else
                    tap <= w_new[40*j +: 40];
            end

            assign wgt_taps[40*j +: 40] = tap;
        end
    endgenerate

    // Matrix word. The part in word 0 takes its final value at the first
    // write, the diagonal and P12 Q at the second, so that the floor and
    // DELTA are applied in the same cycle as in the eight-memory design.
    wire pmat_low_clk;
    wire pmat_high_clk;
    wire [119:0] p_pair0_final = rec_neg[P_WRITE_AGE] ? p_initial[191:72] : p_final[191:72];
    wire [95:0]  p_pair1_final = rec_neg[P_WRITE_AGE] ? {p_initial[215:192], p_initial[71:0]} :
                                                        {p_final[215:192], p_final[71:0]};

    // A sample that is not updated writes the old P back as it was taken,
    // with word 0 taken as 0 under a mark, so that the mark is cleared.
    clock_gate u_pmat_low_gate (
        .clk         (clk),
        .enable      (p_xfer | p_final0),
        .test_enable (scan_en),
        .gclk        (pmat_low_clk)
    );

    clock_gate u_pmat_high_gate (
        .clk         (clk),
        .enable      (sweep_write | p_xfer | p_final1),
        .test_enable (scan_en),
        .gclk        (pmat_high_clk)
    );

    always @(posedge pmat_low_clk) begin
        if (p_xfer)
            pmat_low <= pmat_rdata[191:72] & {120{~pmat_marked}};
        else
            pmat_low <= p_pair0_final;
    end

    always @(posedge pmat_high_clk) begin
        if (sweep_write)
            pmat_high <= {p_initial[215:192], p_initial[71:0]};
        else if (p_xfer)
            pmat_high <= {pmat_rdata[215:192], pmat_rdata[71:0]};
        else
            pmat_high <= p_pair1_final;
    end

    // Words on the data pins, chosen by the address's word bit
    wire [63:0]  wgt_phys0 = {sweep_mark, wgt_word[59:40], wgt_word[122:120], wgt_word[39:0]};
    wire [63:0]  wgt_phys1 = {4'd0, wgt_word[119:80], wgt_word[79:60]};
    wire [127:0] pmat_phys0 = {8'd0, pmat_word[191:72]};
    wire [127:0] pmat_phys1 = {sweep_mark, 31'd0, pmat_word[215:192], pmat_word[71:0]};

    assign hist_wdata = hist_addr[0] ? hist_word[127:64] : hist_word[63:0];
    assign wgt_wdata  = wgt_addr[0] ? wgt_phys1 : wgt_phys0;
    assign pmat_wdata = pmat_addr[0] ? pmat_phys1 : pmat_phys0;

    // Count a negative alpha and a floored diagonal with the matrix's second
    // word, at F + 35 as in the eight-memory design
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            neg_alpha_event <= 1'b0;
        else
            neg_alpha_event <= p_write1 && rec_neg[P_WRITE_AGE];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            floor_event <= 1'b0;
        else
            floor_event <= p_final1 && !rec_neg[P_WRITE_AGE] && (|p_floored);
    end
`else
    // SRAM port requests. The update reads its weight word at REREAD only.
    wire [7:0] wh_chan = rec_chan[WH_AGE*8 +: 8];
    wire [7:0] wc_chan = rec_chan[WC_AGE*8 +: 8];
    wire [7:0] reread_chan = rec_chan[REREAD_AGE*8 +: 8];

    wire [7:0] oread_chan = og[2] ? smp_chan : s_chan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_en <= 1'b0;
            hist_we <= 1'b0;
            wgt_en  <= 1'b0;
            wgt_we  <= 1'b0;
            pmat_en <= 1'b0;
            pmat_we <= 1'b0;
        end else begin
            hist_en <= sweep_write | start | hist_write | oread_issue;
            hist_we <= sweep_write | hist_write;
            wgt_en  <= sweep_write | wide_write | reread | oread_issue;
            wgt_we  <= sweep_write | wide_write;
            pmat_en <= sweep_write | start | pmat_write | pmat_reread;
            pmat_we <= sweep_write | pmat_write;
        end
    end

    // Address loads. The weight port takes no address at a start.
    wire hist_addr_load = sweep_write | start | hist_write | oread_issue;
    wire wgt_addr_load  = sweep_write | (!start && (wide_write | reread | oread_issue));
    wire pmat_addr_load = sweep_write | start | wide_write | reread;
    wire hist_addr_clk;
    wire wgt_addr_clk;
    wire pmat_addr_clk;

    clock_gate u_hist_addr_gate (
        .clk         (clk),
        .enable      (hist_addr_load),
        .test_enable (scan_en),
        .gclk        (hist_addr_clk)
    );

    clock_gate u_wgt_addr_gate (
        .clk         (clk),
        .enable      (wgt_addr_load),
        .test_enable (scan_en),
        .gclk        (wgt_addr_clk)
    );

    clock_gate u_pmat_addr_gate (
        .clk         (clk),
        .enable      (pmat_addr_load),
        .test_enable (scan_en),
        .gclk        (pmat_addr_clk)
    );

    always @(posedge hist_addr_clk or negedge rst_n) begin
        if (!rst_n)
            hist_addr <= 8'd0;
        else if (sweep_write)
            hist_addr <= sweep_addr;
        else if (start)
            hist_addr <= wait_chan;
        else if (hist_write)
            hist_addr <= wh_chan;
        else
            hist_addr <= oread_chan;
    end

    always @(posedge wgt_addr_clk or negedge rst_n) begin
        if (!rst_n)
            wgt_addr <= 8'd0;
        else if (sweep_write)
            wgt_addr <= sweep_addr;
        else if (wide_write)
            wgt_addr <= wc_chan;
        else if (reread)
            wgt_addr <= reread_chan;
        else
            wgt_addr <= oread_chan;
    end

    always @(posedge pmat_addr_clk or negedge rst_n) begin
        if (!rst_n)
            pmat_addr <= 8'd0;
        else if (sweep_write)
            pmat_addr <= sweep_addr;
        else if (start)
            pmat_addr <= wait_chan;
        else if (wide_write)
            pmat_addr <= wc_chan;
        else
            pmat_addr <= reread_chan;
    end

    // Old W and P for the write data
    wire [119:0] w_new;
    wire [2:0]   w_load;
    wire [215:0] p_final;
    wire [2:0]   p_floored;
    wire [215:0] p_initial = {144'd0, 1'b0, cfg_delta, 1'b0, cfg_delta, 1'b0, cfg_delta};

    // History word, cleared in the sweep and shifted at offset 3
    wire hist_shift = hit(slot, rec_valid, 3);
    wire hist_data_clk;

    clock_gate u_hist_data_gate (
        .clk         (clk),
        .enable      (sweep_write | hist_shift),
        .test_enable (scan_en),
        .gclk        (hist_data_clk)
    );

    always @(posedge hist_data_clk) begin
        if (sweep_write)
            hist_wdata <= 128'd0;
        else
            hist_wdata <= {hist_rdata[95:0], wait_xq, wait_xi};
    end

    // Write data; the bits past the words' layout are tied to zero.
    // The old W and P are read again at REREAD and reach the pin registers one
    // cycle before the transfer. The 64-cycle grant window keeps every write of
    // the channel out of the interval between the two reads. The next update
    // takes P from the matrix pin at its offset 3, before the second read lands.
    wire         w_xfer = hit(slot, rec_valid, XFER);
    wire         p_xfer = hit(slot, lane_valid, XFER);
    reg  [2:0]   wgt_fill;
    wire [119:0] wgt_taps;
    wire [122:0] wgt_word = {wgt_fill, wgt_taps};
    reg  [215:0] pmat_word;

    // Fill count of the weight word
    always @(posedge clk) begin
        if (sweep_write)
            wgt_fill <= 3'd0;
        else if (w_xfer)
            wgt_fill <= rec_fill[((XFER - 1) / II)*3 +: 3];
    end

    // One gate for each tap, which also loads its new weight alone
    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_tap
            reg  [39:0] tap;
            wire        tap_clk;

            clock_gate u_tap_gate (
                .clk         (clk),
                .enable      (sweep_write | w_xfer | w_load[j]),
                .test_enable (scan_en),
                .gclk        (tap_clk)
            );

            always @(posedge tap_clk) begin
                if (sweep_write)
                    tap <= 40'd0;
                else if (w_xfer)
                    tap <= wgt_rdata[40*j +: 40];
                else
                    tap <= w_new[40*j +: 40];
            end

            assign wgt_taps[40*j +: 40] = tap;
        end
    endgenerate

    // Matrix word
    wire pmat_word_clk;

    clock_gate u_pmat_word_gate (
        .clk         (clk),
        .enable      (sweep_write | p_xfer | pmat_write),
        .test_enable (scan_en),
        .gclk        (pmat_word_clk)
    );

    always @(posedge pmat_word_clk) begin
        if (sweep_write)
            pmat_word <= p_initial;
        else if (p_xfer)
            pmat_word <= pmat_rdata[215:0];
        else
            pmat_word <= rec_neg[WC_AGE] ? p_initial : p_final;
    end

    assign wgt_wdata = {5'd0, wgt_word};
    assign pmat_wdata = {40'd0, pmat_word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            neg_alpha_event <= 1'b0;
        else
            neg_alpha_event <= pmat_write && rec_neg[WC_AGE];
    end

    // Count a write-back that put the floor into a diagonal term
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            floor_event <= 1'b0;
        else
            floor_event <= pmat_write && !rec_neg[WC_AGE] && (|p_floored);
    end

`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else
            res_valid <= og[19] && res_flag;
    end

    // Datapath
    wire [SIZE*18-1:0]     op_a;
    wire [SIZE*18-1:0]     op_b;
    wire [SIZE-1:0]        lane_load;
    wire [(SIZE+1)/2-1:0]  pair_en;
    wire [SIZE*36-1:0]     prod;
    wire [101:0]           pi_comb;
    wire [NU*17-1:0]       k_comb;
    wire [37:0]            v;
    wire                   v_start;
    wire [16:0]            y1;
    wire [3:0]             lead;
    wire                   lane_clash;

    operand_xbar #(
        .LANES       (SIZE),
        .II          (II),
        .OFFS        (OFFS),
        .OP_TABLE    (OP_TABLE),
        .MERGE_TABLE (MERGE_TABLE),
        .GAIN_TABLE  (GAIN_TABLE)
    ) u_operand_xbar (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .slot       (slot),
        .lane_valid (lane_valid),
        .og         (og),
        .capture    (capture),
`ifdef RFI_SRAM512
        .capture_w  (capture_w),
`endif
        .hist_rdata (hist_rdata),
        .wgt_rdata  (wgt_rdata[119:0]),
        .pmat_rdata (pmat_rdata[215:0]),
        .wait_xi    (wait_xi),
        .wait_xq    (wait_xq),
        .wait_c     (wait_c),
        .ref_i      (s_ref_i),
        .ref_q      (s_ref_q),
        .sin_now    (str_sin),
        .cos_now    (str_cos),
        .sin        (s_sin),
        .cos        (s_cos),
        .coarse     (coarse_now),
        .rot_i      (rot_i),
        .rot_q      (rot_q),
        .err_i      (res_i),
        .err_q      (res_q),
        .pi_comb    (pi_comb),
        .k_comb     (k_comb),
        .y1         (y1),
        .op_a       (op_a),
        .op_b       (op_b),
        .lane_load  (lane_load),
        .pair_en    (pair_en),
        .lane_clash (lane_clash)
    );

    lane_array #(
        .LANES (SIZE)
    ) u_lane_array (
        .clk     (clk),
        .scan_en (scan_en),
        .pair_en (pair_en),
        .load    (lane_load),
        .op_a    (op_a),
        .op_b    (op_b),
        .prod    (prod)
    );

    sum_tree #(
        .LANES       (SIZE),
        .II          (II),
        .WC          (WC),
        .OFFS        (OFFS),
        .ACC_TABLE   (ACC_TABLE),
        .MERGE_TABLE (MERGE_TABLE),
        .DIV_TABLE   (DIV_TABLE)
    ) u_sum_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot       (slot),
        .lane_valid (lane_valid),
        .w_valid    (w_valid),
        .og         (og),
        .prod       (prod),
        .cfg_k      (cfg_k),
        .cfg_floor  (cfg_floor),
        .lead       (lead),
        .p_old      (pmat_word),
        .w_old      (wgt_word[119:0]),
        .ast_i      (s_ast_i),
        .ast_q      (s_ast_q),
        .pi_comb    (pi_comb),
        .k_comb     (k_comb),
        .v          (v),
        .v_start    (v_start),
        .rot_i      (rot_i),
        .rot_q      (rot_q),
        .res_i      (res_i),
        .res_q      (res_q),
        .w_new      (w_new),
        .w_load     (w_load),
        .p_final    (p_final),
        .floored    (p_floored)
    );

    reciprocal u_reciprocal (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (v_start),
        .v          (v),
        .cfg_k      (cfg_k),
        .y1         (y1),
        .lead       (lead),
        .negative   (recip_negative)
    );

`ifdef RFI_SRAM512
    // No lane and no SRAM port is booked twice in a cycle
    wire [3:0] hist_requests = {3'd0, h_update} + {3'd0, oh_issue0} + {3'd0, oh_issue1};
    wire [3:0] wgt_requests = {3'd0, sweep_write} + {3'd0, w_reread0} + {3'd0, w_reread1} + {3'd0, w_write0} +
                              {3'd0, w_write1} + {3'd0, ow_issue0} + {3'd0, ow_issue1};
    wire [3:0] pmat_requests = {3'd0, sweep_write} + {3'd0, p_read0} + {3'd0, p_read1} + {3'd0, p_reread0} +
                               {3'd0, p_reread1} + {3'd0, p_write0} + {3'd0, p_write1};
    wire h_twice = (h_read0 + h_read1 + h_write0 + h_write1) > 1;
    wire port_clash = h_twice | (hist_requests > 4'd1) | (wgt_requests > 4'd1) | (pmat_requests > 4'd1);

    // Write-back ends by F + 36. Each update notes its writes, and the oldest
    // one must have made all of them when its record leaves at F + 36.
    reg  [5:0] done0;
    reg  [5:0] done1;
    reg  [5:0] done2;
    wire [5:0] writes_due = {p_needed[2], p_needed[2], 4'b1111};
    wire       writes_late = frame_end && rec_valid[2] && !cancel && (done2 != writes_due);

    // History writes fall in an update's first frame, weight and matrix writes in its third
    generate
        if (age(H_WRITE + 1) != 0 || age(W_WRITE) != 2 || age(P_WRITE + 1) != 2) begin : g_age_check
            write_ages_do_not_match u_stop ();
        end
    endgenerate

    always @(posedge clk) begin
        if (frame_end) begin
            done2 <= done1;
            done1 <= done0;
            done0 <= 6'd0;
        end else begin
            done0 <= done0 | {4'd0, h_write1, h_write0};
            done2 <= done2 | {p_write1, p_write0, w_write1, w_write0, 2'd0};
        end
    end

    // The youngest update reads its words again after this write-back
    wire reread_stale = (w_write0 | p_write0) && rec_valid[0] && (rec_chan[7:0] == pw_chan);
    wire double_booked = lane_clash | port_clash | oread_late | writes_late | reread_stale;
`else
    // No lane and no SRAM port is booked twice in a cycle
    wire hist_clash = (sweep_write & (start | hist_write)) | (start & hist_write);
    wire wide_clash = (sweep_write & (start | wide_write | reread)) | (start & (wide_write | reread)) | (wide_write & reread);

    // The youngest update reads its words again after this write-back
    wire reread_stale = wide_write && rec_valid[0] && (rec_chan[7:0] == wc_chan);
    wire double_booked = lane_clash | hist_clash | wide_clash | oread_late | reread_stale;

`endif

    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    always @(posedge clk) begin
        if (checking)
            assert (!double_booked);
    end

`ifdef RFI_SRAM512
    // Words written since the last sweep began, and history pairs per
    // channel, as the macros hold them. Writes that an INIT keeps land in
    // the drain and are cleared. test_mode keeps the macros disabled, so a
    // reset or sweep in test mode leaves them as they were.
    reg  [511:0] wgt_written;
    reg  [511:0] pmat_written;
    reg  [767:0] hist_writes;
    wire         shadow_clear = (!rst_n || (sweep_busy && !sweep_write)) && !test_mode;
    wire [2:0]   hist_count = hist_writes[hist_addr[8:1]*3 +: 3];

    always @(posedge clk) begin
        if (shadow_clear) begin
            wgt_written  <= 512'd0;
            pmat_written <= 512'd0;
            hist_writes  <= 768'd0;
        end else if (!test_mode) begin
            if (wgt_en && wgt_we)
                wgt_written[wgt_addr] <= 1'b1;
            if (pmat_en && pmat_we)
                pmat_written[pmat_addr] <= 1'b1;
            if (hist_en && hist_we && hist_addr[0])
                hist_writes[hist_addr[8:1]*3 +: 3] <= (hist_count == 3'd4) ? 3'd4 : hist_count + 3'd1;
        end
    end

    // No consumer takes a word as state that was not written since then.
    // Samples taken before an INIT still use the old state, so the output
    // path is checked only for records taken outside a sweep.
    wire [7:0] xfer_p_chan = rec_chan[age(P_XFER)*8 +: 8];
    wire [7:0] xfer_w_chan = rec_chan[age(W_XFER)*8 +: 8];
    wire stale_output = og[8] && !sweep_busy &&
                        (!wgt_written[{s_chan, 1'b0}] ||
                         (filtered && (hist_writes[s_chan*3 +: 3] != 3'd4 || !wgt_written[{s_chan, 1'b1}])));
    wire stale_start = start && wait_update &&
                       (hist_writes[wait_chan*3 +: 3] != 3'd4 || !pmat_written[{wait_chan, 1'b0}] ||
                        !pmat_written[{wait_chan, 1'b1}]);
    wire stale_p_xfer = p_xfer && (!pmat_written[{xfer_p_chan, 1'b1}] ||
                                   (!pmat_marked && !pmat_written[{xfer_p_chan, 1'b0}]));
    wire stale_w_xfer = w_xfer && (!wgt_written[{xfer_w_chan, 1'b0}] ||
                                   (!wgt_marked && !wgt_written[{xfer_w_chan, 1'b1}]));

    always @(posedge clk) begin
        if (checking)
            assert (!(stale_output | stale_start | stale_p_xfer | stale_w_xfer));
    end
`endif

    // Read data bits outside the words' layout
    wire unused_rdata = &{1'b0, wgt_rdata[127:123], pmat_rdata[255:216]};

endmodule
