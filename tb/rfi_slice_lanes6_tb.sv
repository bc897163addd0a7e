// RFI subtractor slice testbench, design built with fewer lanes

`timescale 1ns/1ps

module rfi_slice_lanes6_tb #(
  parameter int LANES = 6
);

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

  rfi_slice #(
    .LANES (LANES)
  ) dut (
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
