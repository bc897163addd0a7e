// RFI subtractor slice testbench

`timescale 1ns/1ps

module rfi_slice_tb;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [15:0]  beam_ast_i;
  logic [15:0]  beam_ast_q;
  logic [15:0]  beam_ref_i;
  logic [15:0]  beam_ref_q;
  logic [7:0]   beam_chan;
  logic         beam_valid;
  logic         beam_sof;
  logic [129:0] beamlet_in;
  logic [15:0]  clean_i;
  logic [15:0]  clean_q;
  logic [7:0]   clean_chan;
  logic         clean_valid;
  logic         clean_flag;
  logic [129:0] beamlet_out;
  logic         epoch;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [2:0]   ahb_burst;
  logic [3:0]   ahb_prot;
  logic         ahb_mastlock;
  logic         ahb_ready;
  logic [31:0]  ahb_wdata;
  logic         ahb_resetn;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;

  rfi_slice dut (
    .beam_ast_i   (beam_ast_i),
    .beam_ast_q   (beam_ast_q),
    .beam_ref_i   (beam_ref_i),
    .beam_ref_q   (beam_ref_q),
    .beam_chan    (beam_chan),
    .beam_valid   (beam_valid),
    .beam_sof     (beam_sof),
    .beamlet_in   (beamlet_in),
    .clean_i      (clean_i),
    .clean_q      (clean_q),
    .clean_chan   (clean_chan),
    .clean_valid  (clean_valid),
    .clean_flag   (clean_flag),
    .beamlet_out  (beamlet_out),
    .epoch        (epoch),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_resetn   (ahb_resetn),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rfi_slice_bench bench (.*);

endmodule

module rfi_slice_bench (
  output logic         clk,
  output logic         hclk,
  output logic         rst_n,
  output logic         scan_en,
  output logic         test_mode,
  output logic [7:0]   scan_in,
  input  logic [7:0]   scan_out,
  output logic [15:0]  beam_ast_i,
  output logic [15:0]  beam_ast_q,
  output logic [15:0]  beam_ref_i,
  output logic [15:0]  beam_ref_q,
  output logic [7:0]   beam_chan,
  output logic         beam_valid,
  output logic         beam_sof,
  output logic [129:0] beamlet_in,
  input  logic [15:0]  clean_i,
  input  logic [15:0]  clean_q,
  input  logic [7:0]   clean_chan,
  input  logic         clean_valid,
  input  logic         clean_flag,
  input  logic [129:0] beamlet_out,
  output logic         epoch,
  output logic         ahb_sel,
  output logic [11:0]  ahb_addr,
  output logic [1:0]   ahb_trans,
  output logic         ahb_write,
  output logic [2:0]   ahb_size,
  output logic [2:0]   ahb_burst,
  output logic [3:0]   ahb_prot,
  output logic         ahb_mastlock,
  output logic         ahb_ready,
  output logic [31:0]  ahb_wdata,
  output logic         ahb_resetn,
  input  logic [31:0]  ahb_rdata,
  input  logic         ahb_readyout,
  input  logic         ahb_resp
);

  localparam int LATENCY = 20;
  localparam int DRAIN = 64;
  localparam int WORDS = 32768;
  localparam int QUEUE = 64;
  localparam int WATCHDOG = 60000;
  localparam int MAX_ERRORS = 20;
  localparam real HCLK_HALF_NS = 10.0;
  localparam longint HCLK_PERIOD_PS = 20000;
  localparam logic [31:0] MAGIC = 32'h52464943;

  // command codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_AHB = 8'h03;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h04;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h05;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h06;
  localparam logic [7:0] OP_WAIT_READY = 8'h07;
  localparam logic [7:0] OP_BACKGROUND = 8'h08;
  localparam logic [7:0] OP_JOIN = 8'h09;
  localparam logic [7:0] OP_IDLE_HCLK = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_TEST_MODE = 8'h0C;
  localparam logic [7:0] OP_RACE_WRITE = 8'h0D;
  localparam logic [7:0] OP_RACE_SAMPLE = 8'h0E;
  localparam logic [7:0] OP_HEADER = 8'h0F;

  localparam logic [3:0] CHECK_EXACT = 4'd0;
  localparam logic [3:0] CHECK_INIT = 4'd1;
  localparam logic [3:0] RESP_OKAY = 4'd0;
  localparam logic [3:0] RESP_ERROR = 4'd1;
  localparam logic [3:0] RESP_NONE = 4'd3;
  localparam logic [3:0] RESP_CUT = 4'd4;
  localparam logic [3:0] WAIT_ZERO = 4'd1;
  localparam logic [3:0] WAIT_SOME = 4'd2;
  localparam logic [7:0] ANY_PHASE = 8'hFF;

  logic [191:0] case_words [WORDS];
  string        test;
  string        then_test;
  string        case_name;
  string        cases;
  real          period_ns;
  int           errors;
  int           commands;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.272;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // clk domain state
  longint cycle;
  longint last_take;
  longint progress;
  bit     started;
  bit     reset_since_sample;
  bit     clk_aligned;
  bit     hclk_aligned;
  bit     hold_not_ready;
  int     beamlet_zero_checks;
  event   slot;

  // frame boundaries and the core edge of a raced register write
  longint frame_origin;
  int     frame_length;
  longint write_edge;
  int     races;
  int     races_same_cycle;

  // sample handed to the driver for the next slot
  bit           next_valid;
  bit           next_sof;
  bit           next_epoch;
  logic [7:0]   next_chan;
  logic [31:0]  next_ast;
  logic [31:0]  next_ref;
  logic [31:0]  next_expect;
  logic         next_flag;
  logic [3:0]   next_check;
  logic         next_held;

  // samples waiting for their output
  longint       queue_take [QUEUE];
  logic [7:0]   queue_chan [QUEUE];
  logic [31:0]  queue_ast [QUEUE];
  logic [31:0]  queue_expect [QUEUE];
  logic         queue_flag [QUEUE];
  logic [3:0]   queue_check [QUEUE];
  logic         queue_held [QUEUE];
  logic [2:0]   queue_tags [QUEUE];
  int           queue_head;
  int           queue_count;

  // beamlet history
  logic [129:0] beamlet_prev1;
  logic [129:0] beamlet_prev2;

  // measurements
  bit      in_sustained;
  bit      in_power;
  bit      in_recovery;
  longint  sustained_first;
  longint  sustained_last;
  longint  sustained_updates;
  bit      sustained_channels [256];
  real     power_ast;
  real     power_clean;
  logic [7:0] recovery_chan;
  longint  recovery_threshold;
  int      recovery_count;
  int      recovery_samples;
  int      latency_min;
  int      latency_max;
  longint  outputs_seen;
  bit      init_refused_seen;
  int      init_granted;
  int      init_refused;
  bit      background_busy;
  int      floored_reads;
  logic [31:0] floored_last;

  // samples held by FREEZE_ALL, as the case marks them, and the figures of the cases played
  int      held_expected;
  int      held_seen;
  bit      floored_figure;
  logic [31:0] floored_updates;
  bit      held_figure;
  int      freeze_all_held;

  // AHB response history for the protocol check
  logic    prev_readyout;
  logic    prev_resp;
  int      fabric_reset_age;

  // core resets, counted on rst_n and as seen at the last three hclk edges
  int      core_resets;
  int      core_resets_hclk [3];
  realtime core_reset_time;
  realtime cut_lead_ns;

  assign ahb_ready = ahb_readyout & ~hold_not_ready;

  // report a mismatch, stop after too many
  task automatic fail(input string message);
    errors++;
    $display("MISMATCH at clk cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge rst_n) begin
    core_resets++;
    core_reset_time = $realtime;
  end

  always @(posedge hclk) begin
    core_resets_hclk[2] <= core_resets_hclk[1];
    core_resets_hclk[1] <= core_resets_hclk[0];
    core_resets_hclk[0] <= core_resets;
  end

  function automatic logic [129:0] random_beamlet();
    return {$urandom(), $urandom(), $urandom(), $urandom(), 2'($urandom())};
  endfunction

  // output check and input drive, once per clk cycle
  always @(negedge clk) begin
    if (started)
      check_outputs();
    drive_inputs();
    -> slot;
  end

  task automatic check_outputs();
    logic [31:0] got;
    bit          exact;
    bit          refused;
    int          latency;

    // east port during the core reset
    if (!rst_n) begin
      if (clean_valid !== 1'b0 || clean_flag !== 1'b0 || clean_chan !== 8'd0 ||
          clean_i !== 16'd0 || clean_q !== 16'd0)
        fail("east outputs not 0 during the core reset");
      if (beamlet_out !== '0)
        fail("beamlet_out not 0 during the core reset");
      return;
    end

    // beamlet bus 0 up to the fourth edge after the core reset, then two cycles late
    if (beamlet_zero_checks > 0) begin
      if (beamlet_out !== '0)
        fail($sformatf("beamlet_out %h before the fourth clk edge after the core reset", beamlet_out));
      beamlet_zero_checks--;
    end else if (beamlet_out !== beamlet_prev2) begin
      fail($sformatf("beamlet_out %h, expected %h", beamlet_out, beamlet_prev2));
    end

    // cleaned output of the oldest waiting sample
    if (clean_valid === 1'b1) begin
      if (queue_count == 0) begin
        fail($sformatf("output for channel %0d with no sample taken", clean_chan));
        return;
      end
      latency = int'(cycle - queue_take[queue_head]);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY)
        fail($sformatf("channel %0d output after %0d cycles", queue_chan[queue_head], latency));
      got = {clean_i, clean_q};
      exact = clean_chan === queue_chan[queue_head] && clean_flag === queue_flag[queue_head] &&
              got === queue_expect[queue_head];
      refused = clean_chan === queue_chan[queue_head] && clean_flag === 1'b1 &&
                got === queue_ast[queue_head];
      case (queue_check[queue_head])
        CHECK_EXACT: begin
          if (!exact)
            fail($sformatf("sample at cycle %0d channel %0d: got chan %0d flag %0d (%0d, %0d), expected flag %0d (%0d, %0d)",
                           queue_take[queue_head], queue_chan[queue_head], clean_chan, clean_flag,
                           $signed(clean_i), $signed(clean_q), queue_flag[queue_head],
                           $signed(queue_expect[queue_head][31:16]), $signed(queue_expect[queue_head][15:0])));
          else if (queue_held[queue_head] && queue_flag[queue_head] !== 1'b0)
            fail($sformatf("sample at cycle %0d channel %0d marked held with an unfiltered output",
                           queue_take[queue_head], queue_chan[queue_head]));
          else if (queue_held[queue_head])
            held_seen++;
        end
        CHECK_INIT: begin
          if (!exact && !refused)
            fail($sformatf("sample at cycle %0d channel %0d during INIT: got flag %0d (%0d, %0d)",
                           queue_take[queue_head], queue_chan[queue_head], clean_flag,
                           $signed(clean_i), $signed(clean_q)));
          else if (!refused && init_refused_seen)
            fail($sformatf("sample at cycle %0d channel %0d granted after a refusal during INIT",
                           queue_take[queue_head], queue_chan[queue_head]));
          if (refused && !exact)
            init_refused_seen = 1'b1;
          if (init_refused_seen)
            init_refused++;
          else
            init_granted++;
        end
        default: begin
          if (clean_chan !== queue_chan[queue_head])
            fail($sformatf("channel %0d, expected %0d", clean_chan, queue_chan[queue_head]));
        end
      endcase
      measure(got);
      outputs_seen++;
      queue_head = (queue_head + 1) % QUEUE;
      queue_count--;
    end else begin
      if (clean_valid !== 1'b0)
        fail("clean_valid unknown");
      else if (clean_flag !== 1'b0 || clean_chan !== 8'd0 || clean_i !== 16'd0 || clean_q !== 16'd0)
        fail("east outputs not 0 with clean_valid low");
      if (queue_count > 0 && cycle - queue_take[queue_head] == LATENCY)
        fail($sformatf("no output yet for channel %0d taken at cycle %0d",
                       queue_chan[queue_head], queue_take[queue_head]));
      if (queue_count > 0 && cycle - queue_take[queue_head] > LATENCY + 4) begin
        queue_head = (queue_head + 1) % QUEUE;
        queue_count--;
      end
    end
  endtask

  task automatic measure(input logic [31:0] got);
    logic [2:0] tags;
    real        ast_i;
    real        ast_q;
    real        out_i;
    real        out_q;
    longint     magnitude;

    tags = queue_tags[queue_head];
    if (tags[0] && clean_flag === 1'b0) begin
      if (sustained_updates == 0)
        sustained_first = queue_take[queue_head];
      sustained_last = queue_take[queue_head];
      sustained_updates++;
      sustained_channels[clean_chan] = 1'b1;
    end
    if (tags[1]) begin
      ast_i = $itor($signed(queue_ast[queue_head][31:16]));
      ast_q = $itor($signed(queue_ast[queue_head][15:0]));
      out_i = $itor($signed(got[31:16]));
      out_q = $itor($signed(got[15:0]));
      power_ast += ast_i * ast_i + ast_q * ast_q;
      power_clean += out_i * out_i + out_q * out_q;
    end
    if (tags[2] && clean_chan == recovery_chan && recovery_samples < 0) begin
      recovery_count++;
      magnitude = longint'($signed(got[31:16])) * longint'($signed(got[31:16])) +
                  longint'($signed(got[15:0])) * longint'($signed(got[15:0]));
      if (clean_flag === 1'b0 && magnitude < recovery_threshold)
        recovery_samples = recovery_count;
    end
  endtask

  task automatic drive_inputs();
    beamlet_prev2 = beamlet_prev1;
    beamlet_prev1 = random_beamlet();
    beamlet_in = beamlet_prev1;

    if (next_valid) begin
      beam_valid = 1'b1;
      beam_chan = next_chan;
      beam_sof = next_sof;
      {beam_ast_i, beam_ast_q} = next_ast;
      {beam_ref_i, beam_ref_q} = next_ref;
      queue_push();
      last_take = cycle + 1;
      reset_since_sample = 1'b0;
      next_valid = 1'b0;
    end else begin
      beam_valid = 1'b0;
      beam_chan = 8'($urandom());
      beam_sof = 1'($urandom());
      {beam_ast_i, beam_ast_q} = $urandom();
      {beam_ref_i, beam_ref_q} = $urandom();
    end
    epoch = next_epoch;
    next_epoch = 1'b0;

    if (cycle - progress > WATCHDOG) begin
      $display("watchdog: no command finished for %0d clk cycles (command %0d)", WATCHDOG, commands);
      errors++;
      finish_run();
    end
  endtask

  task automatic queue_push();
    int tail;
    if (queue_count == QUEUE) begin
      fail("sample queue overflow");
      return;
    end
    tail = (queue_head + queue_count) % QUEUE;
    queue_take[tail] = cycle + 1;
    queue_chan[tail] = next_chan;
    queue_ast[tail] = next_ast;
    queue_expect[tail] = next_expect;
    queue_flag[tail] = next_flag;
    queue_check[tail] = next_check;
    queue_held[tail] = next_held;
    queue_tags[tail] = {in_recovery, in_power, in_sustained};
    queue_count++;
  endtask

  // AHB bus state while the fabric reset is asserted, and the two-cycle ERROR response
  always @(negedge hclk) begin
    if (!ahb_resetn) begin
      fabric_reset_age++;
      if (fabric_reset_age > 1 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'd0))
        fail("AHB outputs not idle during the fabric reset");
    end else if (started) begin
      if (fabric_reset_age == 0) begin
        if (prev_readyout === 1'b0 && prev_resp === 1'b1 && !(ahb_readyout === 1'b1 && ahb_resp === 1'b1))
          fail("ERROR response not completed in its second cycle");
        if (ahb_readyout === 1'b1 && ahb_resp === 1'b1 && !(prev_readyout === 1'b0 && prev_resp === 1'b1))
          fail("ERROR response without its first cycle");
        if (ahb_readyout === 1'bx || ahb_resp === 1'bx)
          fail("AHB response unknown");
      end
      fabric_reset_age = 0;
    end
    prev_readyout = ahb_readyout;
    prev_resp = ahb_resp;
  end

  // wait for the next clk slot, so that the driver takes what is set after it
  task automatic clk_align();
    if (!clk_aligned)
      @(slot);
    clk_aligned = 1'b1;
  endtask

  // one AHB-Lite transfer, with an idle cycle before it unless chained
  task automatic ahb_transfer(input bit write, input logic [2:0] size, input logic [1:0] trans,
                              input logic [11:0] addr, input logic [31:0] wdata, input bit no_select,
                              input bit not_ready, input bit chained, output logic [31:0] rdata,
                              output bit error, output int waits, output bit aborted, output bit cut);
    int  resets_before;
    bit  answered;
    logic [31:0] rdata_held;

    // a chained transfer puts its address phase into the last cycle of the previous data phase
    if (!hclk_aligned && !chained)
      @(negedge hclk);
    hclk_aligned = 1'b0;

    // address phase
    ahb_sel = !no_select;
    ahb_trans = trans;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    hold_not_ready = not_ready;
    resets_before = core_resets;
    cut = !rst_n;
    cut_lead_ns = 0.0;
    rdata_held = ahb_rdata;
    @(negedge hclk);

    // data phase
    hold_not_ready = 1'b0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = 12'($urandom());
    ahb_write = 1'($urandom());
    ahb_size = 3'b010;
    ahb_wdata = write ? wdata : $urandom();
    waits = 0;
    aborted = 1'b0;
    answered = 1'b0;
    forever begin
      // note whether the hclk side saw the core reset, two edges after it asserted, before the response
      if (!answered && (ahb_readyout === 1'b1 || ahb_resp === 1'b1)) begin
        answered = 1'b1;
        if (core_resets_hclk[2] != resets_before) begin
          cut = 1'b1;
          cut_lead_ns = $realtime - HCLK_HALF_NS - core_reset_time;
        end
      end
      if (!ahb_resetn || ahb_readyout === 1'b1)
        break;
      if (ahb_resp === 1'b0) begin
        waits++;
        // read data holds through OKAY wait states
        if (ahb_rdata !== rdata_held)
          fail($sformatf("AHB transfer at 0x%03h: ahb_rdata %08h in wait state %0d, held %08h before it",
                         addr, ahb_rdata, waits, rdata_held));
      end
      @(negedge hclk);
    end
    aborted = !ahb_resetn;
    rdata = ahb_rdata;
    error = ahb_resp === 1'b1;
    if (!error && ahb_resp !== 1'b0 && !aborted)
      fail("AHB response unknown at the end of a transfer");
  endtask

  task automatic run_ahb(input logic [191:0] word, input bit background);
    bit          write;
    bit          error;
    bit          aborted;
    bit          cut;
    int          waits;
    string       kind;
    logic [31:0] rdata;
    logic [3:0]  resp;
    logic [3:0]  wait_rule;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] mask;

    write = word[156];
    kind = write ? "write" : "read";
    resp = word[155:152];
    wait_rule = word[151:148];
    expected = word[95:64];
    alternative = word[63:32];
    mask = word[31:0];

    // drain the samples in flight first
    if (!background && !word[159]) begin
      clk_align();
      while (!reset_since_sample && cycle - last_take < DRAIN)
        @(slot);
    end

    ahb_transfer(write, word[146:144], word[141:140], word[139:128], word[127:96], word[157], word[158],
                 word[159], rdata, error, waits, aborted, cut);
    if (!background)
      clk_aligned = 1'b0;
    if (resp == RESP_NONE)
      return;
    if (resp == RESP_CUT)
      resp = cut ? RESP_ERROR : RESP_OKAY;
    if (aborted) begin
      fail($sformatf("AHB transfer at 0x%03h cut by the fabric reset", word[139:128]));
      return;
    end
    if (resp == RESP_OKAY && error)
      fail($sformatf("AHB %s at 0x%03h: ERROR, expected OKAY", kind, word[139:128]));
    if (resp == RESP_ERROR && !error)
      fail($sformatf("AHB %s at 0x%03h: OKAY, expected ERROR%s", kind, word[139:128],
                     cut ? $sformatf(" (core reset %0.1f ns before the response)", cut_lead_ns) : ""));
    if (!write && !error && (rdata & mask) !== (expected & mask) && (rdata & mask) !== (alternative & mask))
      fail($sformatf("AHB read at 0x%03h: %08h, expected %08h", word[139:128], rdata, expected & mask));
    if (!write && !error && word[139:128] == 12'h040) begin
      floored_reads++;
      floored_last = rdata;
    end
    if (wait_rule == WAIT_ZERO && waits != 0)
      fail($sformatf("AHB transfer at 0x%03h: %0d wait states, expected none", word[139:128], waits));
    if (!error && wait_rule == WAIT_SOME && waits == 0)
      fail($sformatf("AHB transfer at 0x%03h: no wait state", word[139:128]));
  endtask

  // poll BRIDGE.core_ready until the sweep has finished
  task automatic wait_ready();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          cut;
    int          waits;
    int          polls;

    clk_align();
    while (!reset_since_sample && cycle - last_take < DRAIN)
      @(slot);
    clk_aligned = 1'b0;
    repeat (16) @(negedge hclk);
    for (polls = 0; polls < 400; polls++) begin
      ahb_transfer(1'b0, 3'b010, 2'b10, 12'h004, 32'd0, 1'b0, 1'b0, 1'b0, rdata, error, waits, aborted, cut);
      if (error || waits != 0)
        fail("BRIDGE read not served at once");
      if (rdata[0] === 1'b1)
        break;
    end
    if (polls == 400)
      fail("core_ready never rose");
    if (init_granted + init_refused > 0)
      $display("clk cycle %0d: INIT refused %0d of %0d samples sent with it", cycle, init_refused,
               init_granted + init_refused);
    init_refused_seen = 1'b0;
    init_granted = 0;
    init_refused = 0;
  endtask

  task automatic run_sample(input logic [191:0] word);
    clk_align();
    repeat (int'(word[183:168])) @(slot);
    next_chan = word[167:160];
    next_sof = word[156];
    next_epoch = word[157];
    next_check = word[155:152];
    next_held = word[158];
    next_flag = word[148];
    next_ast = word[127:96];
    next_ref = word[95:64];
    next_expect = word[63:32];
    next_valid = 1'b1;
    @(slot);
  endtask

  task automatic run_mark(input logic [191:0] word);
    case (word[167:160])
      8'd1: in_sustained = 1'b1;
      8'd2: in_sustained = 1'b0;
      8'd3: in_power = 1'b1;
      8'd4: in_power = 1'b0;
      8'd5: begin
        in_recovery = 1'b1;
        recovery_chan = word[103:96];
        recovery_threshold = longint'(word[95:64]);
        recovery_count = 0;
        recovery_samples = -1;
      end
      default: in_recovery = 1'b0;
    endcase
  endtask

  // count the clk rising edges up to a time in ps; the first one is half a period in
  function automatic longint clk_edges_by(input longint time_ps);
    longint period_ps;
    period_ps = longint'(period_ns * 1000.0);
    return (2 * time_ps + period_ps) / (2 * period_ps);
  endfunction

  // Plan a register write against samples. The core performs it at the third clk edge after the
  // hclk edge that ends the first cycle of the data phase, so the address phase is started at the
  // first hclk falling edge that puts that edge at least the lead ahead and at the asked frame phase.
  task automatic run_race_write(input int index);
    logic [191:0] word;
    longint       start_ps;
    longint       edge_number;

    word = case_words[index];
    clk_align();
    // keep the start at least 1 ns ahead, since the transfer task wakes 1 ns before it
    start_ps = ((longint'($realtime * 1000.0) + 1000) / HCLK_PERIOD_PS + 1) * HCLK_PERIOD_PS;
    forever begin
      edge_number = clk_edges_by(start_ps + 3 * HCLK_PERIOD_PS / 2) + 3;
      if (edge_number >= cycle + longint'(word[183:168]) &&
          (word[167:160] == ANY_PHASE || (edge_number - frame_origin) % frame_length == longint'(word[167:160])))
        break;
      start_ps += HCLK_PERIOD_PS;
    end
    write_edge = edge_number;
    races++;
    background_busy = 1'b1;
    fork
      race_transfer(index, start_ps);
    join_none
  endtask

  task automatic race_transfer(input int index, input longint start_ps);
    #((start_ps - 1000) / 1000.0 - $realtime);
    hclk_aligned = 1'b0;
    fork
      begin
        // check the plan at the hclk edge that ends the first cycle of the data phase
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        if (cycle + 3 != write_edge)
          fail($sformatf("raced write planned for clk edge %0d, hclk edge seen before edge %0d",
                         write_edge, cycle + 1));
      end
    join_none
    run_ahb(case_words[index], 1'b1);
    background_busy = 1'b0;
  endtask

  // drive a sample at a signed offset from the edge of the raced write
  task automatic run_race_sample(input logic [191:0] word);
    longint take;
    clk_align();
    take = write_edge + longint'($signed(word[183:168]));
    // the core reads the masks and decides a swap in the cycle after the edge that takes the sample
    if (take + 1 == write_edge)
      races_same_cycle++;
    if (take < cycle + 2) begin
      fail($sformatf("raced sample for clk edge %0d is too late", take));
      return;
    end
    while (cycle < take - 2)
      @(slot);
    next_chan = word[167:160];
    next_sof = word[156];
    next_epoch = word[157];
    next_check = word[155:152];
    next_held = word[158];
    next_flag = word[148];
    next_ast = word[127:96];
    next_ref = word[95:64];
    next_expect = word[63:32];
    next_valid = 1'b1;
    @(slot);
  endtask

  task automatic run_command(input int index, input bit background);
    logic [191:0] word;
    word = case_words[index];
    case (word[191:184])
      OP_SAMPLE:
        run_sample(word);
      OP_IDLE: begin
        clk_align();
        next_epoch = word[157];
        repeat (int'(word[183:168])) @(slot);
      end
      OP_AHB:
        run_ahb(word, background);
      OP_RESET_ASSERT: begin
        clk_align();
        rst_n = 1'b0;
        queue_count = 0;
        reset_since_sample = 1'b1;
        $display("clk cycle %0d: core reset asserted", cycle);

        // check again a quarter cycle later, because the reset must clear the outputs without a clk edge
        #(period_ns / 4.0);
        if (clean_valid !== 1'b0 || clean_flag !== 1'b0 || clean_chan !== 8'd0 || clean_i !== 16'd0 ||
            clean_q !== 16'd0 || beamlet_out !== '0)
          fail("east outputs not 0 before the first clk edge of the core reset");
        repeat (int'(word[183:168])) @(slot);
      end
      OP_RESET_RELEASE: begin
        clk_align();
        rst_n = 1'b1;
        // test mode bypasses the reset synchronizer, which leaves the two pipeline edges
        beamlet_zero_checks = test_mode ? 1 : 3;
        frame_origin = cycle + (test_mode ? 1 : 3);
        $display("clk cycle %0d: core reset released%s", cycle, test_mode ? " in test mode" : "");
      end
      OP_TEST_MODE: begin
        clk_align();
        test_mode = word[156];
        $display("clk cycle %0d: test_mode %0d", cycle, test_mode);
      end
      OP_FABRIC_RESET: begin
        // assert either at an hclk edge or at a clk edge, so that the pulse can be shorter than a cycle
        if (word[156] && !background)
          clk_align();
        else
          @(negedge hclk);
        if (!background)
          clk_aligned = 1'b0;
        ahb_resetn = 1'b0;
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        repeat (int'(word[183:168])) @(negedge hclk);
        ahb_resetn = 1'b1;
        hclk_aligned = 1'b1;
      end
      OP_WAIT_READY:
        wait_ready();
      OP_IDLE_HCLK: begin
        if (!background)
          clk_aligned = 1'b0;
        repeat (int'(word[183:168])) @(negedge hclk);
      end
      OP_JOIN: begin
        if (background_busy) begin
          $display("clk cycle %0d: waiting for the background transfers", cycle);
          wait (!background_busy);
          clk_aligned = 1'b0;
        end
      end
      OP_MARK:
        run_mark(word);
      OP_RACE_WRITE:
        run_race_write(index);
      OP_RACE_SAMPLE:
        run_race_sample(word);
      default:
        fail($sformatf("command %0d: unknown code %02h", index, word[191:184]));
    endcase
    commands++;
    progress = cycle;
  endtask

  task automatic run_background(input int first, input int count);
    for (int index = first; index < first + count; index++)
      run_command(index, 1'b1);
    background_busy = 1'b0;
  endtask

  task automatic finish_run();
    real cancellation;
    if (sustained_updates > 1) begin
      $display("FIGURE update_cycles %0.2f",
               $itor(sustained_last - sustained_first) / $itor(sustained_updates - 1));
      $display("FIGURE channels %0d", count_channels());
    end
    if (test == "workload" && outputs_seen > 0)
      $display("FIGURE clean_latency_cycles %0d", latency_max);
    if (power_clean > 0.0) begin
      cancellation = 10.0 * $log10(power_ast / power_clean);
      $display("FIGURE cancellation_db %0.1f", cancellation);
    end
    if (in_recovery || recovery_count > 0) begin
      if (recovery_samples < 0) begin
        errors++;
        $display("MISMATCH: channel %0d never cancelled the returning carrier", recovery_chan);
      end else begin
        $display("FIGURE recovery_samples %0d", recovery_samples);
      end
    end
    $display("%0d commands, %0d outputs checked, %0d clk cycles", commands, outputs_seen, cycle);
    if (outputs_seen > 0)
      $display("latency %0d to %0d cycles", latency_min, latency_max);
    if (errors == 0) begin
      if (floored_figure)
        $display("FIGURE floored_updates %0d", floored_updates);
      if (held_figure)
        $display("FIGURE freeze_all_held %0d", freeze_all_held);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  function automatic int count_channels();
    int total = 0;
    for (int chan = 0; chan < 256; chan++)
      total += int'(sustained_channels[chan]);
    return total;
  endfunction

  initial begin
    // bench state
    errors = 0;
    commands = 0;
    cycle = 0;
    last_take = 0;
    progress = 0;
    started = 1'b0;
    reset_since_sample = 1'b1;
    clk_aligned = 1'b0;
    hclk_aligned = 1'b0;
    hold_not_ready = 1'b0;
    beamlet_zero_checks = 0;
    next_valid = 1'b0;
    next_sof = 1'b0;
    next_epoch = 1'b0;
    next_chan = 8'd0;
    next_ast = 32'd0;
    next_ref = 32'd0;
    next_expect = 32'd0;
    next_flag = 1'b0;
    next_check = 4'd0;
    next_held = 1'b0;
    queue_head = 0;
    queue_count = 0;
    beamlet_prev1 = '0;
    beamlet_prev2 = '0;
    in_sustained = 1'b0;
    in_power = 1'b0;
    in_recovery = 1'b0;
    sustained_first = 0;
    sustained_last = 0;
    sustained_updates = 0;
    for (int chan = 0; chan < 256; chan++)
      sustained_channels[chan] = 1'b0;
    power_ast = 0.0;
    power_clean = 0.0;
    recovery_chan = 8'd0;
    recovery_threshold = 0;
    recovery_count = 0;
    recovery_samples = -1;
    latency_min = 1 << 30;
    latency_max = 0;
    outputs_seen = 0;
    init_refused_seen = 1'b0;
    init_granted = 0;
    init_refused = 0;
    background_busy = 1'b0;
    floored_reads = 0;
    floored_last = 32'd0;
    held_expected = 0;
    held_seen = 0;
    floored_figure = 1'b0;
    floored_updates = 32'd0;
    held_figure = 1'b0;
    freeze_all_held = 0;
    prev_readyout = 1'b1;
    prev_resp = 1'b0;
    fabric_reset_age = 0;
    core_resets = 0;
    core_resets_hclk = '{0, 0, 0};
    core_reset_time = 0.0;
    cut_lead_ns = 0.0;
    frame_origin = 0;
    write_edge = 0;
    races = 0;
    races_same_cycle = 0;

    // inputs at rest, both resets asserted
    rst_n = 1'b0;
    ahb_resetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    beam_valid = 1'b0;
    beam_sof = 1'b0;
    beam_chan = 8'd0;
    beam_ast_i = 16'd0;
    beam_ast_q = 16'd0;
    beam_ref_i = 16'd0;
    beam_ref_q = 16'd0;
    beamlet_in = '0;
    epoch = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = 12'd0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_mastlock = 1'b0;
    ahb_wdata = 32'd0;

    // play the case, and a second one after a full reset if asked
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("then=%s", then_test))
      then_test = "";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    play_case(test);
    if (then_test != "") begin
      clk_align();
      rst_n = 1'b0;
      ahb_resetn = 1'b0;
      test_mode = 1'b0;
      queue_count = 0;
      reset_since_sample = 1'b1;
      $display("clk cycle %0d: core and fabric resets asserted", cycle);
      repeat (12) @(slot);
      play_case(then_test);
    end
    finish_run();
  end

  // Load a case and run it from both resets asserted. The words are cleared first, since a missing
  // file leaves the array as the case before filled it.
  task automatic play_case(input string name);
    int           index;
    int           words;
    logic [191:0] word;

    case_name = name;
    for (index = 0; index < WORDS; index++)
      case_words[index] = '0;
    $readmemh({cases, "/", name, ".hex"}, case_words);
    word = case_words[0];
    words = int'(word[183:168]);
    if (word[191:184] != OP_HEADER || word[127:96] != MAGIC || words < 2 || words > WORDS ||
        case_words[words - 1][191:184] != OP_END) begin
      $display("BENCH FAIL");
      $error("%s/%s.hex is missing or damaged", cases, name);
      $finish;
    end
    $display("case %s: %0d commands, clk period %0.3f ns", name, words - 2, period_ns);
    case (int'(word[95:64]))
      6: frame_length = 16;
      7: frame_length = 13;
      default: frame_length = 12;
    endcase
    held_expected = int'(word[63:32]);
    held_seen = 0;
    races = 0;
    races_same_cycle = 0;
    floored_reads = 0;
    floored_last = 32'd0;
    hclk_aligned = 1'b0;
    progress = cycle;

    // release the fabric reset, then the core reset
    repeat (3) @(negedge hclk);
    ahb_resetn = 1'b1;
    repeat (4) @(slot);
    started = 1'b1;
    rst_n = 1'b1;
    beamlet_zero_checks = 3;
    frame_origin = cycle + 3;
    clk_aligned = 1'b1;

    // run the commands
    index = 1;
    while (case_words[index][191:184] != OP_END) begin
      word = case_words[index];
      if (word[191:184] == OP_BACKGROUND) begin
        background_busy = 1'b1;
        fork
          automatic int first = index + 1;
          automatic int count = int'(word[183:168]);
          run_background(first, count);
        join_none
        index += int'(word[183:168]) + 1;
      end else begin
        run_command(index, 1'b0);
        index++;
      end
      if (index % 1000 == 0)
        $display("clk cycle %0d: command %0d of %0d", cycle, index, words - 2);
    end

    // let the last outputs leave
    clk_align();
    repeat (LATENCY + 4) @(slot);
    if (queue_count != 0)
      fail($sformatf("%0d samples without output", queue_count));
    wait (!background_busy);

    // report the raced writes and the held samples of the case
    if (races > 0) begin
      $display("%0d register writes raced against samples, %0d samples read in the cycle of the write",
               races, races_same_cycle);
      if (races_same_cycle == 0) begin
        errors++;
        $display("MISMATCH: no raced sample was read in the cycle of its write");
      end
    end
    if (held_seen != held_expected) begin
      errors++;
      $display("MISMATCH: %0d outputs checked as held by FREEZE_ALL, the case marks %0d",
               held_seen, held_expected);
    end
    if (name == "floor" && floored_reads > 0) begin
      floored_figure = 1'b1;
      floored_updates = floored_last;
    end
    if (name == "freeze_all") begin
      $display("%0d samples held by FREEZE_ALL", held_seen);
      held_figure = 1'b1;
      freeze_all_held = held_seen;
    end
    $display("case %s: done at clk cycle %0d", name, cycle);
  endtask

endmodule
