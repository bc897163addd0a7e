// Unknown outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 6;
  localparam int SWEEP_CYCLES = 300;
  localparam int SAMPLES = 48;
  localparam int HELD_CHANNELS = 6;
  localparam int HELD_ROUNDS = 6;
  localparam int SAMPLE_SPACING = 12;
  localparam int SHIFT_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         ahb_resetn;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [15:0]  beam_ast_i;
  logic [15:0]  beam_ast_q;
  logic [15:0]  beam_ref_i;
  logic [15:0]  beam_ref_q;
  logic [7:0]   beam_chan;
  logic         beam_valid;
  logic         beam_sof;
  logic [129:0] beamlet_in;
  wire  [15:0]  clean_i;
  wire  [15:0]  clean_q;
  wire  [7:0]   clean_chan;
  wire          clean_valid;
  wire          clean_flag;
  wire  [129:0] beamlet_out;
  logic         epoch;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire          ahb_ready;

  real clk_half = 3.636;
  real hclk_half = 10.0;
  bit  check_functional = 1'b0;
  bit  check_scan = 1'b0;
  int  unknowns = 0;
  int  unknown_cycles [string];
  int  errors = 0;
  int  clk_cycles = 0;
  int  release_cycle = 0;
  int  valid_outputs = 0;

  // Keep HREADY defined even where HREADYOUT is not, so that one unknown
  // is reported where it starts and not again at every input.
  assign ahb_ready = ahb_readyout !== 1'b0;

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
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_mastlock (1'b0),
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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  // Start hclk away from the clk edges
  initial begin
    hclk = 1'b0;
    #1.3;
    forever #(hclk_half) hclk = ~hclk;
  end

  // Report an unknown output, a few times at most
  task automatic unknown(input string name, input string value);
    unknowns++;
    if (!unknown_cycles.exists(name))
      unknown_cycles[name] = 0;
    unknown_cycles[name]++;
    if (unknowns <= REPORT_LIMIT)
      $display("xcheck: %0.1f ns, clk cycle %0d after release: %s is %s", $realtime,
               clk_cycles - release_cycle, name, value);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("xcheck: %0.1f ns: %s", $realtime, message);
  endtask

  // Check the clk outputs between edges
  always @(negedge clk) begin
    clk_cycles++;
    if (check_functional) begin
      if ($isunknown(clean_valid))
        unknown("clean_valid", $sformatf("%b", clean_valid));
      if ($isunknown(clean_flag))
        unknown("clean_flag", $sformatf("%b", clean_flag));
      if ($isunknown(clean_i))
        unknown("clean_i", $sformatf("%b", clean_i));
      if ($isunknown(clean_q))
        unknown("clean_q", $sformatf("%b", clean_q));
      if ($isunknown(clean_chan))
        unknown("clean_chan", $sformatf("%b", clean_chan));
      if ($isunknown(beamlet_out))
        unknown("beamlet_out", $sformatf("%b", beamlet_out));
    end
    // Check scan_out in shift mode only. In functional mode the netlist drives
    // it from the last flip-flop of each chain, which may have no reset.
    if (check_scan && $isunknown(scan_out))
      unknown("scan_out", $sformatf("%b", scan_out));
    if (check_functional && clean_valid === 1'b1)
      valid_outputs++;
  end

  // Check the hclk outputs between edges
  always @(negedge hclk) begin
    if (check_functional) begin
      if ($isunknown(ahb_readyout))
        unknown("ahb_readyout", $sformatf("%b", ahb_readyout));
      if ($isunknown(ahb_resp))
        unknown("ahb_resp", $sformatf("%b", ahb_resp));
      if ($isunknown(ahb_rdata))
        unknown("ahb_rdata", $sformatf("%b", ahb_rdata));
    end
  end

  // Run one AHB transfer and return its data and response
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waited;

    // Address phase
    @(posedge hclk);
    #1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = addr;
    ahb_size = 3'd2;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(posedge hclk);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? wdata : 32'd0;

    // Data phase, ended by HREADYOUT high
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (waited >= TIMEOUT_CYCLES)
      fail($sformatf("transfer at 0x%03h never completed", addr));
    rdata = ahb_rdata;
    resp = ahb_resp;
    @(posedge hclk);
    #1;
    ahb_wdata = 32'd0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic resp);
    ahb_transfer(1'b0, addr, 32'd0, rdata, resp);
    $display("xcheck: read 0x%03h gives 0x%08h, %s", addr, rdata, resp === 1'b0 ? "OKAY" :
             resp === 1'b1 ? "ERROR" : "unknown response");
  endtask

  task automatic ahb_write_word(input logic [11:0] addr, input logic [31:0] wdata, output logic resp);
    logic [31:0] ignored;
    ahb_transfer(1'b1, addr, wdata, ignored, resp);
    $display("xcheck: write 0x%03h with 0x%08h, %s", addr, wdata, resp === 1'b0 ? "OKAY" :
             resp === 1'b1 ? "ERROR" : "unknown response");
  endtask

  // Expect a read value and response
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic response);
    logic [31:0] rdata;
    logic resp;
    ahb_read(addr, rdata, resp);
    if (resp !== response || (response == 1'b0 && rdata !== value))
      fail($sformatf("read 0x%03h gave 0x%08h with response %b, expected 0x%08h with %b",
                     addr, rdata, resp, value, response));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic response);
    logic resp;
    ahb_write_word(addr, value, resp);
    if (resp !== response)
      fail($sformatf("write 0x%03h gave response %b, expected %b", addr, resp, response));
  endtask

  // Send samples 12 cycles apart, over the given number of channels in turn
  task automatic send_samples(input int count, input int channels);
    for (int sample = 0; sample < count; sample++) begin
      @(posedge clk);
      #0.5;
      beam_valid = 1'b1;
      beam_sof = sample == 0;
      beam_chan = 8'((sample % channels) * 5);
      beam_ast_i = 16'(sample * 977 + 13);
      beam_ast_q = 16'(sample * 331 + 7);
      beam_ref_i = 16'(sample * 1201 + 3);
      beam_ref_q = 16'(sample * 89 + 1);
      @(posedge clk);
      #0.5;
      beam_valid = 1'b0;
      beam_sof = 1'b0;
      repeat (SAMPLE_SPACING - 2) @(posedge clk);
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic resp;
    int waited;
    int flush;
    int sweep_cycles;

    if (!$value$plusargs("flush=%d", flush))
      flush = 0;
    if (!$value$plusargs("sweep_cycles=%d", sweep_cycles))
      sweep_cycles = SWEEP_CYCLES;

    // Drive every input to a defined value, both resets asserted
    rst_n = 1'b0;
    ahb_resetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    beam_ast_i = 16'd0;
    beam_ast_q = 16'd0;
    beam_ref_i = 16'd0;
    beam_ref_q = 16'd0;
    beam_chan = 8'd0;
    beam_valid = 1'b0;
    beam_sof = 1'b0;
    beamlet_in = {65{2'b10}};
    epoch = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = 12'd0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = 32'd0;
    $display("xcheck: resets asserted for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release both resets between edges
    #1;
    rst_n = 1'b1;
    release_cycle = clk_cycles;
    check_functional = 1'b1;
    @(negedge hclk);
    ahb_resetn = 1'b1;
    $display("xcheck: resets released, checking every cycle");

    // Wait out the sweep, polling core_ready
    repeat (sweep_cycles) @(posedge clk);
    waited = 0;
    do begin
      ahb_read(12'h004, rdata, resp);
      waited++;
    end while (rdata !== 32'd1 && waited < 20);
    if (rdata !== 32'd1)
      fail("core_ready never rose after the sweep");

    // Registers, local and through the bridge
    expect_read(12'h000, 32'h5246_4931, 1'b0);
    expect_read(12'h010, 32'h0000_0008, 1'b0);
    expect_write(12'h010, 32'h0000_000a, 1'b0);
    expect_read(12'h010, 32'h0000_000a, 1'b0);
    expect_read(12'h018, 32'h0010_0000, 1'b0);
    expect_write(12'h200, 32'h0000_0004, 1'b0);
    expect_read(12'h200, 32'h0000_0004, 1'b0);
    expect_read(12'h040, 32'h0000_0000, 1'b0);
    expect_read(12'h044, 32'h0000_0000, 1'b1);
    expect_write(12'h000, 32'h0000_0000, 1'b1);

    // Hold every channel with FREEZE_ALL while the histories fill and the
    // samples are filtered, then clear it
    expect_write(12'h010, 32'h0000_020a, 1'b0);
    expect_read(12'h010, 32'h0000_020a, 1'b0);
    $display("xcheck: FREEZE_ALL set, sending %0d samples to %0d channels", HELD_CHANNELS * HELD_ROUNDS,
             HELD_CHANNELS);
    send_samples(HELD_CHANNELS * HELD_ROUNDS, HELD_CHANNELS);
    repeat (40) @(posedge clk);
    expect_read(12'h03c, 32'h0000_0000, 1'b0);
    expect_read(12'h040, 32'h0000_0000, 1'b0);
    expect_write(12'h010, 32'h0000_000a, 1'b0);
    expect_read(12'h010, 32'h0000_000a, 1'b0);

    // Samples across the channels, then their outputs
    $display("xcheck: sending %0d samples", SAMPLES);
    send_samples(SAMPLES, SAMPLES);
    repeat (40) @(posedge clk);
    if (valid_outputs != HELD_CHANNELS * HELD_ROUNDS + SAMPLES)
      fail($sformatf("%0d cleaned outputs for %0d samples", valid_outputs, HELD_CHANNELS * HELD_ROUNDS + SAMPLES));
    expect_read(12'h030, HELD_CHANNELS * HELD_ROUNDS + SAMPLES, 1'b0);

    // Shift mode with both clocks at 40 ns, after flushing the chains
    @(negedge clk);
    check_functional = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    clk_half = 20.0;
    hclk_half = 20.0;
    $display("xcheck: shift mode, %0d cycles to flush, %0d checked", flush, SHIFT_CYCLES);
    repeat (flush) @(posedge clk);
    @(negedge clk);
    check_scan = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      scan_in = 8'(cycle * 37);
    end
    @(negedge clk);
    check_scan = 1'b0;

    // Sum up
    foreach (unknown_cycles[name])
      $display("xcheck: %s unknown in %0d checked cycles", name, unknown_cycles[name]);
    $display("xcheck: %0d clk cycles, %0d unknown outputs, %0d other errors", clk_cycles, unknowns, errors);
    if (unknowns > 0 || errors > 0)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
