// RFI subtractor slice testbench, zero alpha at the slowest forgetting

`timescale 1ns/1ps

module rfi_slice_alpha_tb;

  localparam int CHANNELS_USED = 16;
  localparam int ROUNDS = 6;
  localparam int SPACING = 12;
  localparam int SAMPLES = CHANNELS_USED * ROUNDS;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_resetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic [15:0]  beam_ast_i = 16'd0;
  logic [15:0]  beam_ast_q = 16'd0;
  logic [15:0]  beam_ref_i = 16'd0;
  logic [15:0]  beam_ref_q = 16'd0;
  logic [7:0]   beam_chan = 8'd0;
  logic         beam_valid = 1'b0;
  logic         beam_sof = 1'b0;
  logic [129:0] beamlet_in = 130'd0;
  logic [15:0]  clean_i;
  logic [15:0]  clean_q;
  logic [7:0]   clean_chan;
  logic         clean_valid;
  logic         clean_flag;
  logic [129:0] beamlet_out;
  logic         epoch = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = 12'd0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [2:0]   ahb_burst = 3'b000;
  logic [3:0]   ahb_prot = 4'b0011;
  logic         ahb_mastlock = 1'b0;
  logic         ahb_ready;
  logic [31:0]  ahb_wdata = 32'd0;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;

  assign ahb_ready = ahb_readyout;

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

  // Clocks
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.272;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #10.0 hclk = ~hclk;

  int failures = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    failures++;
  endtask

  // One AHB-Lite transfer with an idle cycle before it
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    while (ahb_readyout !== 1'b1)
      @(negedge hclk);
    rdata = ahb_rdata;
    error = ahb_resp === 1'b1;
  endtask

  task automatic read_register(input logic [11:0] addr, input string name, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    ahb(1'b0, addr, 32'd0, value, error);
    if (error)
      fail($sformatf("%s read got ERROR", name));
    else if (value !== expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    else
      $display("bench: %s %0d", name, value);
  endtask

  // Astronomy sample of each beam sample, kept for the check at the east port
  logic [31:0] sent_ast [SAMPLES];
  logic [7:0]  sent_chan [SAMPLES];
  int          received = 0;

  always @(posedge clk) begin
    if (clean_valid === 1'b1) begin
      if (received >= SAMPLES) begin
        fail("more cleaned outputs than samples");
      end else begin
        // With a zero reference the prediction is zero, so every output is the astronomy sample
        if ({clean_q, clean_i} !== sent_ast[received] || clean_chan !== sent_chan[received])
          fail($sformatf("output %0d: channel %0d value %08h, expected channel %0d value %08h", received,
                         clean_chan, {clean_q, clean_i}, sent_chan[received], sent_ast[received]));
      end
      received++;
    end
  end

  // Watchdog
  initial begin
    #200000;
    fail("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    bit error;
    int waited;

    // Release both resets and wait for the initialization sweep
    #100;
    ahb_resetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    do begin
      ahb(1'b0, 12'h004, 32'd0, value, error);
      waited++;
    end while (value[0] !== 1'b1 && waited < 100);
    if (value[0] !== 1'b1)
      fail("core never ready");
    $display("bench: core ready after %0d reads", waited);

    // Slowest forgetting, k = 15
    ahb(1'b1, 12'h010, 32'd15, value, error);
    if (error)
      fail("CONTROL write got ERROR");
    read_register(12'h010, "CONTROL", 32'd15);

    // Zero reference on 16 channels, 12 cycles apart, so that each channel
    // fills its history and then updates with alpha exactly zero
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      sent_chan[n] = 8'(n % CHANNELS_USED);
      sent_ast[n] = $urandom();
      beam_valid = 1'b1;
      beam_chan = sent_chan[n];
      beam_ast_i = sent_ast[n][15:0];
      beam_ast_q = sent_ast[n][31:16];
      beam_ref_i = 16'd0;
      beam_ref_q = 16'd0;
      @(negedge clk);
      beam_valid = 1'b0;
      repeat (SPACING - 1)
        @(negedge clk);
    end
    repeat (100)
      @(negedge clk);

    // Every sample granted and none stopped by a negative alpha
    read_register(12'h030, "SAMPLES", SAMPLES);
    read_register(12'h034, "REFUSED", 32'd0);
    read_register(12'h03C, "NEGALPHA", 32'd0);
    if (received != SAMPLES)
      fail($sformatf("%0d cleaned outputs for %0d samples", received, SAMPLES));
    $display("bench: %0d samples, %0d outputs checked", SAMPLES, received);

    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
