// RFI subtractor slice testbench, CONTROL read-back

`timescale 1ns/1ps

module rfi_slice_control_tb;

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
  int reads = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    failures++;
  endtask

  // One AHB-Lite transfer with an idle cycle before it. The data bus carries
  // wdata in the data phase of a read too.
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

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    ahb(1'b1, addr, value, ignored, error);
    if (error)
      fail($sformatf("write of %08h to 0x%03h got ERROR", value, addr));
  endtask

  // Read with the given value on the data bus
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] bus, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    ahb(1'b0, addr, bus, value, error);
    reads++;
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
    else if (value !== expected)
      fail($sformatf("read of 0x%03h with %08h on the data bus gives %08h, expected %08h", addr, bus, value,
                     expected));
    else
      $display("bench: 0x%03h reads %08h with %08h on the data bus", addr, value, bus);
  endtask

  // Write CONTROL, then read it back twice with the other value of bit 9 on
  // the data bus, which no read may take
  task automatic control_round(input logic [31:0] written, input logic [31:0] stored);
    logic [31:0] bus;
    bus = {~written[31:10], ~written[9], written[8:0]};
    write_register(12'h010, written);
    expect_read(12'h010, bus, stored);
    expect_read(12'h010, bus, stored);

    // A write elsewhere with the other bit 9 leaves CONTROL as it is
    write_register(12'h200, bus & 32'h0000_0200);
    expect_read(12'h010, bus, stored);
    write_register(12'h200, 32'd0);
  endtask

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

    // Reset value, read with bit 9 set on the bus
    expect_read(12'h010, 32'hffff_ffff, 32'h0000_0008);
    expect_read(12'h010, 32'hffff_ffff, 32'h0000_0008);

    // Bit 9 at 1 and at 0, with k above and below 4
    control_round(32'h0000_020a, 32'h0000_020a);
    control_round(32'h0000_000b, 32'h0000_000b);
    control_round(32'h0000_0201, 32'h0000_0204);
    control_round(32'h0000_0003, 32'h0000_0004);
    control_round(32'h0000_020f, 32'h0000_020f);

    $display("bench: %0d reads of CONTROL checked", reads);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
