// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 256;
  localparam int SEARCH = 32;
  localparam real PERIOD = 40.0;

  logic         clk;
  logic         hclk;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire  [15:0]  clean_i;
  wire  [15:0]  clean_q;
  wire  [7:0]   clean_chan;
  wire          clean_valid;
  wire          clean_flag;
  wire  [129:0] beamlet_out;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + MARGIN];
  logic seen [CHAINS][MAX_LENGTH + MARGIN];
  logic [30:0] prbs [CHAINS];

  // Hold every functional input at a defined value, resets inactive
  rfi_slice dut (
    .beam_ast_i   (16'd0),
    .beam_ast_q   (16'd0),
    .beam_ref_i   (16'd0),
    .beam_ref_q   (16'd0),
    .beam_chan    (8'd0),
    .beam_valid   (1'b0),
    .beam_sof     (1'b0),
    .beamlet_in   (130'd0),
    .clean_i      (clean_i),
    .clean_q      (clean_q),
    .clean_chan   (clean_chan),
    .clean_valid  (clean_valid),
    .clean_flag   (clean_flag),
    .beamlet_out  (beamlet_out),
    .epoch        (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_mastlock (1'b0),
    .ahb_ready    (1'b1),
    .ahb_wdata    (32'd0),
    .ahb_resetn   (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks in phase, so that the lockup latch adds no cycle
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  // Return the next bit of a chain's PRBS31 sequence
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  // Find the delay at which a chain gives back its pattern
  function automatic int delay_of(int chain, int cycles);
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      bit match;
      if (delay < 1)
        continue;
      match = 1'b1;
      for (int cycle = length[chain] + SEARCH; cycle < cycles; cycle++)
        if (seen[chain][cycle] !== logic'(sent[chain][cycle - delay]))
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan-shift: no valid +length%0d", chain);
        $fatal(1, "SCAN FAIL");
      end
      if (length[chain] > longest)
        longest = length[chain];
      prbs[chain] = 31'h1357_9bdf ^ (31'h0123_4567 * (chain + 1));
    end
    cycles = longest + MARGIN;
    $display("scan-shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD);

    // Shift, driving and sampling at the falling edge
    scan_in = 8'd0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 256 == 0)
        $display("scan-shift: cycle %0d", cycle);
    end

    // Compare every chain after exactly its length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int settled;
      errors = 0;
      unknown = 0;
      settled = 0;
      for (int cycle = 0; cycle < length[chain]; cycle++)
        if ($isunknown(seen[chain][cycle]))
          settled = cycle + 1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== logic'(sent[chain][cycle - length[chain]]))
          errors++;
        if ($isunknown(seen[chain][cycle]))
          unknown++;
      end
      if (errors == 0) begin
        $display("scan-shift: chain %0d length %0d pass, %0d bits compared, unknown until cycle %0d",
                 chain, length[chain], cycles - length[chain], settled);
      end else begin
        int delay;
        delay = delay_of(chain, cycles);
        failed++;
        if (delay > 0)
          $display("scan-shift: chain %0d length %0d FAIL, %0d of %0d bits wrong, the pattern returns after %0d cycles",
                   chain, length[chain], errors, cycles - length[chain], delay);
        else
          $display("scan-shift: chain %0d length %0d FAIL, %0d of %0d bits wrong (%0d unknown), the pattern never returns",
                   chain, length[chain], errors, cycles - length[chain], unknown);
      end
    end

    if (failed > 0) begin
      $display("scan-shift: %0d of %0d chains failed", failed, CHAINS);
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
