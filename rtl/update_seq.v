// Update sequencer and output path

module update_seq #(
    parameter integer LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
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
    input  wire [23:0]  cfg_delta,
    input  wire [23:0]  cfg_floor,
    input  wire         init_cmd,
    output reg          res_valid,
    output wire [15:0]  res_i,
    output wire [15:0]  res_q,
    output wire         sweep_busy,
    output reg          neg_alpha_event,
    output reg          hist_en,
    output reg          hist_we,
    output reg  [7:0]   hist_addr,
    output reg  [127:0] hist_wdata,
    input  wire [127:0] hist_rdata,
    output reg          wgt_en,
    output reg          wgt_we,
    output reg  [7:0]   wgt_addr,
    output reg  [127:0] wgt_wdata,
    input  wire [127:0] wgt_rdata,
    output reg          pmat_en,
    output reg          pmat_we,
    output reg  [7:0]   pmat_addr,
    output reg  [255:0] pmat_wdata,
    input  wire [255:0] pmat_rdata
);

    // Stop elaboration for an unsupported lane count
    generate
        if (LANES < 6 || LANES > 8) begin : g_lanes_check
            lanes_must_be_6_7_or_8 u_stop ();
        end
    endgenerate


    // Lane count as built; an unsupported LANES has stopped elaboration above
    localparam integer SIZE = (LANES >= 6 && LANES <= 8) ? LANES : 8;
    localparam integer NU   = SIZE - 2;
    localparam integer II   = (SIZE == 6) ? 16 : (SIZE == 7) ? 13 : 12;
    localparam integer WC   = (SIZE == 6) ? 36 : 35;
    localparam integer WH   = (SIZE == 6) ? 4 : (SIZE == 7) ? 9 : 11;
    localparam integer OFFS = 49;

    // Update lane work by lane count, lane and offset from F: op code, pi, k, e and u copies
    function [15:0] lane_op;
        input integer lanes;
        input integer lane;
        input integer offset;
        begin
            case (lanes * 1024 + lane * 64 + offset)
                6 * 1024 + 0 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd1};  // PI1(0)
                6 * 1024 + 0 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd7};  // PI2(0)
                6 * 1024 + 0 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd13};  // PI3(0)
                6 * 1024 + 0 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd19};  // PD(0,0)
                6 * 1024 + 0 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd5};  // PI1(4)
                6 * 1024 + 0 * 64 +  8: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd23};  // PD(2,0)
                6 * 1024 + 0 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd25};  // AL(0,0)
                6 * 1024 + 0 * 64 + 11: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd29};  // AL(2,0)
                6 * 1024 + 0 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd31};  // GA(0,0)
                6 * 1024 + 0 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd37};  // TD(0,0)
                6 * 1024 + 0 * 64 + 29: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd43};  // TO1(0)
                6 * 1024 + 0 * 64 + 30: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd41};  // TD(2,0)
                6 * 1024 + 0 * 64 + 31: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd45};  // TO1(2)
                6 * 1024 + 0 * 64 + 32: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd55};  // W2(0)
                6 * 1024 + 0 * 64 + 33: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd59};  // W3(1)
                6 * 1024 + 1 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd2};  // PI1(1)
                6 * 1024 + 1 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd8};  // PI2(1)
                6 * 1024 + 1 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd14};  // PI3(1)
                6 * 1024 + 1 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd20};  // PD(0,1)
                6 * 1024 + 1 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd11};  // PI2(4)
                6 * 1024 + 1 * 64 +  8: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd17};  // PI3(4)
                6 * 1024 + 1 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd26};  // AL(0,1)
                6 * 1024 + 1 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd32};  // GA(0,1)
                6 * 1024 + 1 * 64 + 27: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd35};  // GA(2,0)
                6 * 1024 + 1 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd38};  // TD(0,1)
                6 * 1024 + 1 * 64 + 29: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd46};  // TO2(0)
                6 * 1024 + 1 * 64 + 30: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd42};  // TD(2,1)
                6 * 1024 + 1 * 64 + 31: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd48};  // TO2(2)
                6 * 1024 + 1 * 64 + 32: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd58};  // W3(0)
                6 * 1024 + 1 * 64 + 33: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd54};  // W1(2)
                6 * 1024 + 2 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd3};  // PI1(2)
                6 * 1024 + 2 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd9};  // PI2(2)
                6 * 1024 + 2 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd15};  // PI3(2)
                6 * 1024 + 2 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd21};  // PD(1,0)
                6 * 1024 + 2 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd6};  // PI1(5)
                6 * 1024 + 2 * 64 +  8: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd24};  // PD(2,1)
                6 * 1024 + 2 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd27};  // AL(1,0)
                6 * 1024 + 2 * 64 + 11: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd30};  // AL(2,1)
                6 * 1024 + 2 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd33};  // GA(1,0)
                6 * 1024 + 2 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd39};  // TD(1,0)
                6 * 1024 + 2 * 64 + 29: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd49};  // TO3(0)
                6 * 1024 + 2 * 64 + 30: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd47};  // TO2(1)
                6 * 1024 + 2 * 64 + 31: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd51};  // TO3(2)
                6 * 1024 + 2 * 64 + 32: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd53};  // W1(1)
                6 * 1024 + 2 * 64 + 33: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd57};  // W2(2)
                6 * 1024 + 3 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd4};  // PI1(3)
                6 * 1024 + 3 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd10};  // PI2(3)
                6 * 1024 + 3 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd16};  // PI3(3)
                6 * 1024 + 3 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd22};  // PD(1,1)
                6 * 1024 + 3 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd12};  // PI2(5)
                6 * 1024 + 3 * 64 +  8: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd18};  // PI3(5)
                6 * 1024 + 3 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd28};  // AL(1,1)
                6 * 1024 + 3 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd34};  // GA(1,1)
                6 * 1024 + 3 * 64 + 27: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd36};  // GA(2,1)
                6 * 1024 + 3 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd40};  // TD(1,1)
                6 * 1024 + 3 * 64 + 29: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd44};  // TO1(1)
                6 * 1024 + 3 * 64 + 30: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd50};  // TO3(1)
                6 * 1024 + 3 * 64 + 31: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd52};  // W1(0)
                6 * 1024 + 3 * 64 + 32: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd56};  // W2(1)
                6 * 1024 + 3 * 64 + 33: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd60};  // W3(2)
                7 * 1024 + 0 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd1};  // PI1(0)
                7 * 1024 + 0 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd7};  // PI2(0)
                7 * 1024 + 0 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd13};  // PI3(0)
                7 * 1024 + 0 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd19};  // PD(0,0)
                7 * 1024 + 0 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd18};  // PI3(5)
                7 * 1024 + 0 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd29};  // AL(2,0)
                7 * 1024 + 0 * 64 + 21: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd32};  // GA(0,1)
                7 * 1024 + 0 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd38};  // TD(0,1)
                7 * 1024 + 0 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd52};  // W1(0)
                7 * 1024 + 0 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd55};  // W2(0)
                7 * 1024 + 0 * 64 + 27: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd58};  // W3(0)
                7 * 1024 + 0 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd54};  // W1(2)
                7 * 1024 + 1 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd2};  // PI1(1)
                7 * 1024 + 1 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd8};  // PI2(1)
                7 * 1024 + 1 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd14};  // PI3(1)
                7 * 1024 + 1 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd20};  // PD(0,1)
                7 * 1024 + 1 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd23};  // PD(2,0)
                7 * 1024 + 1 * 64 +  9: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd25};  // AL(0,0)
                7 * 1024 + 1 * 64 + 21: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd33};  // GA(1,0)
                7 * 1024 + 1 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd37};  // TD(0,0)
                7 * 1024 + 1 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd39};  // TD(1,0)
                7 * 1024 + 1 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd53};  // W1(1)
                7 * 1024 + 1 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd56};  // W2(1)
                7 * 1024 + 1 * 64 + 27: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd59};  // W3(1)
                7 * 1024 + 1 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd57};  // W2(2)
                7 * 1024 + 2 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd3};  // PI1(2)
                7 * 1024 + 2 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd9};  // PI2(2)
                7 * 1024 + 2 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd15};  // PI3(2)
                7 * 1024 + 2 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd21};  // PD(1,0)
                7 * 1024 + 2 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd24};  // PD(2,1)
                7 * 1024 + 2 * 64 +  9: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd26};  // AL(0,1)
                7 * 1024 + 2 * 64 + 21: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd34};  // GA(1,1)
                7 * 1024 + 2 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd43};  // TO1(0)
                7 * 1024 + 2 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd40};  // TD(1,1)
                7 * 1024 + 2 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd46};  // TO2(0)
                7 * 1024 + 2 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd49};  // TO3(0)
                7 * 1024 + 2 * 64 + 28: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd60};  // W3(2)
                7 * 1024 + 3 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd4};  // PI1(3)
                7 * 1024 + 3 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd10};  // PI2(3)
                7 * 1024 + 3 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd16};  // PI3(3)
                7 * 1024 + 3 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd22};  // PD(1,1)
                7 * 1024 + 3 * 64 +  9: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd27};  // AL(1,0)
                7 * 1024 + 3 * 64 + 20: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd31};  // GA(0,0)
                7 * 1024 + 3 * 64 + 21: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd35};  // GA(2,0)
                7 * 1024 + 3 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd44};  // TO1(1)
                7 * 1024 + 3 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd41};  // TD(2,0)
                7 * 1024 + 3 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd47};  // TO2(1)
                7 * 1024 + 3 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd50};  // TO3(1)
                7 * 1024 + 4 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd5};  // PI1(4)
                7 * 1024 + 4 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd11};  // PI2(4)
                7 * 1024 + 4 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd17};  // PI3(4)
                7 * 1024 + 4 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd6};  // PI1(5)
                7 * 1024 + 4 * 64 +  7: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd12};  // PI2(5)
                7 * 1024 + 4 * 64 +  9: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd28};  // AL(1,1)
                7 * 1024 + 4 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd30};  // AL(2,1)
                7 * 1024 + 4 * 64 + 21: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd36};  // GA(2,1)
                7 * 1024 + 4 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd2, 6'd42};  // TD(2,1)
                7 * 1024 + 4 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd45};  // TO1(2)
                7 * 1024 + 4 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd48};  // TO2(2)
                7 * 1024 + 4 * 64 + 27: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd51};  // TO3(2)
                8 * 1024 + 0 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd1};  // PI1(0)
                8 * 1024 + 0 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd7};  // PI2(0)
                8 * 1024 + 0 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd13};  // PI3(0)
                8 * 1024 + 0 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd19};  // PD(0,0)
                8 * 1024 + 0 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd25};  // AL(0,0)
                8 * 1024 + 0 * 64 + 19: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd31};  // GA(0,0)
                8 * 1024 + 0 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd37};  // TD(0,0)
                8 * 1024 + 0 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd43};  // TO1(0)
                8 * 1024 + 0 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd46};  // TO2(0)
                8 * 1024 + 0 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd49};  // TO3(0)
                8 * 1024 + 1 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd2};  // PI1(1)
                8 * 1024 + 1 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd8};  // PI2(1)
                8 * 1024 + 1 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd14};  // PI3(1)
                8 * 1024 + 1 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd20};  // PD(0,1)
                8 * 1024 + 1 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd26};  // AL(0,1)
                8 * 1024 + 1 * 64 + 19: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd32};  // GA(0,1)
                8 * 1024 + 1 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd38};  // TD(0,1)
                8 * 1024 + 1 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd44};  // TO1(1)
                8 * 1024 + 1 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd47};  // TO2(1)
                8 * 1024 + 1 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd50};  // TO3(1)
                8 * 1024 + 2 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd3};  // PI1(2)
                8 * 1024 + 2 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd9};  // PI2(2)
                8 * 1024 + 2 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd15};  // PI3(2)
                8 * 1024 + 2 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd21};  // PD(1,0)
                8 * 1024 + 2 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd27};  // AL(1,0)
                8 * 1024 + 2 * 64 + 19: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd33};  // GA(1,0)
                8 * 1024 + 2 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd39};  // TD(1,0)
                8 * 1024 + 2 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd45};  // TO1(2)
                8 * 1024 + 2 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd48};  // TO2(2)
                8 * 1024 + 2 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd51};  // TO3(2)
                8 * 1024 + 3 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd4};  // PI1(3)
                8 * 1024 + 3 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd10};  // PI2(3)
                8 * 1024 + 3 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd16};  // PI3(3)
                8 * 1024 + 3 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd22};  // PD(1,1)
                8 * 1024 + 3 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd28};  // AL(1,1)
                8 * 1024 + 3 * 64 + 19: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd34};  // GA(1,1)
                8 * 1024 + 3 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd40};  // TD(1,1)
                8 * 1024 + 3 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd52};  // W1(0)
                8 * 1024 + 3 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd55};  // W2(0)
                8 * 1024 + 3 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd58};  // W3(0)
                8 * 1024 + 4 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd5};  // PI1(4)
                8 * 1024 + 4 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd11};  // PI2(4)
                8 * 1024 + 4 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd17};  // PI3(4)
                8 * 1024 + 4 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd23};  // PD(2,0)
                8 * 1024 + 4 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd29};  // AL(2,0)
                8 * 1024 + 4 * 64 + 19: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd35};  // GA(2,0)
                8 * 1024 + 4 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd41};  // TD(2,0)
                8 * 1024 + 4 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd53};  // W1(1)
                8 * 1024 + 4 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd56};  // W2(1)
                8 * 1024 + 4 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd59};  // W3(1)
                8 * 1024 + 5 * 64 +  3: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd0, 6'd6};  // PI1(5)
                8 * 1024 + 5 * 64 +  4: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd12};  // PI2(5)
                8 * 1024 + 5 * 64 +  5: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd18};  // PI3(5)
                8 * 1024 + 5 * 64 +  6: lane_op = {5'd0, 1'b1, 1'b0, 1'b0, 2'd0, 6'd24};  // PD(2,1)
                8 * 1024 + 5 * 64 + 10: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd30};  // AL(2,1)
                8 * 1024 + 5 * 64 + 19: lane_op = {5'd0, 1'b0, 1'b0, 1'b0, 2'd1, 6'd36};  // GA(2,1)
                8 * 1024 + 5 * 64 + 23: lane_op = {5'd0, 1'b0, 1'b0, 1'b1, 2'd2, 6'd42};  // TD(2,1)
                8 * 1024 + 5 * 64 + 24: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd54};  // W1(2)
                8 * 1024 + 5 * 64 + 25: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd57};  // W2(2)
                8 * 1024 + 5 * 64 + 26: lane_op = {5'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd60};  // W3(2)
                default: lane_op = 16'd0;
            endcase
        end
    endfunction

    // Accumulator writes by lane count, lane and offset: result and mode of Q, then of I
    // (mode 1 loads the product, 2 adds it, 3 loads it with the result base)
    function [11:0] lane_acc;
        input integer lanes;
        input integer lane;
        input integer offset;
        begin
            case (lanes * 1024 + lane * 64 + offset)
                6 * 1024 + 0 * 64 +  6: lane_acc = {4'd0, 2'd3, 4'd0, 2'd3};
                6 * 1024 + 0 * 64 +  7: lane_acc = {4'd0, 2'd2, 4'd0, 2'd0};
                6 * 1024 + 0 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd0, 2'd2};
                6 * 1024 + 0 * 64 + 10: lane_acc = {4'd2, 2'd3, 4'd2, 2'd3};
                6 * 1024 + 0 * 64 + 13: lane_acc = {4'd0, 2'd0, 4'd3, 2'd3};
                6 * 1024 + 1 * 64 +  6: lane_acc = {4'd0, 2'd1, 4'd0, 2'd1};
                6 * 1024 + 1 * 64 +  7: lane_acc = {4'd0, 2'd2, 4'd0, 2'd0};
                6 * 1024 + 1 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd0, 2'd2};
                6 * 1024 + 1 * 64 + 10: lane_acc = {4'd2, 2'd1, 4'd0, 2'd0};
                6 * 1024 + 1 * 64 + 13: lane_acc = {4'd0, 2'd0, 4'd3, 2'd1};
                6 * 1024 + 2 * 64 +  6: lane_acc = {4'd1, 2'd3, 4'd1, 2'd3};
                6 * 1024 + 2 * 64 +  7: lane_acc = {4'd1, 2'd2, 4'd0, 2'd0};
                6 * 1024 + 2 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd1, 2'd2};
                6 * 1024 + 2 * 64 + 10: lane_acc = {4'd2, 2'd1, 4'd2, 2'd1};
                6 * 1024 + 2 * 64 + 13: lane_acc = {4'd0, 2'd0, 4'd3, 2'd1};
                6 * 1024 + 2 * 64 + 35: lane_acc = {4'd11, 2'd3, 4'd11, 2'd3};
                6 * 1024 + 3 * 64 +  6: lane_acc = {4'd1, 2'd1, 4'd1, 2'd1};
                6 * 1024 + 3 * 64 +  7: lane_acc = {4'd1, 2'd2, 4'd0, 2'd0};
                6 * 1024 + 3 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd1, 2'd2};
                6 * 1024 + 3 * 64 + 10: lane_acc = {4'd2, 2'd1, 4'd0, 2'd0};
                6 * 1024 + 3 * 64 + 13: lane_acc = {4'd0, 2'd0, 4'd3, 2'd1};
                6 * 1024 + 3 * 64 + 32: lane_acc = {4'd8, 2'd3, 4'd8, 2'd3};
                6 * 1024 + 3 * 64 + 34: lane_acc = {4'd10, 2'd3, 4'd10, 2'd3};
                6 * 1024 + 3 * 64 + 35: lane_acc = {4'd11, 2'd1, 4'd0, 2'd0};
                7 * 1024 + 0 * 64 +  6: lane_acc = {4'd0, 2'd3, 4'd0, 2'd3};
                7 * 1024 + 0 * 64 +  7: lane_acc = {4'd0, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 0 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd0, 2'd2};
                7 * 1024 + 0 * 64 + 28: lane_acc = {4'd10, 2'd3, 4'd10, 2'd3};
                7 * 1024 + 0 * 64 + 29: lane_acc = {4'd10, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 0 * 64 + 30: lane_acc = {4'd0, 2'd0, 4'd10, 2'd2};
                7 * 1024 + 1 * 64 +  6: lane_acc = {4'd0, 2'd1, 4'd0, 2'd1};
                7 * 1024 + 1 * 64 +  7: lane_acc = {4'd0, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 1 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd0, 2'd2};
                7 * 1024 + 1 * 64 + 12: lane_acc = {4'd0, 2'd0, 4'd3, 2'd3};
                7 * 1024 + 1 * 64 + 26: lane_acc = {4'd0, 2'd0, 4'd4, 2'd3};
                7 * 1024 + 1 * 64 + 28: lane_acc = {4'd11, 2'd3, 4'd11, 2'd3};
                7 * 1024 + 1 * 64 + 29: lane_acc = {4'd11, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 1 * 64 + 30: lane_acc = {4'd0, 2'd0, 4'd11, 2'd2};
                7 * 1024 + 2 * 64 +  6: lane_acc = {4'd1, 2'd3, 4'd1, 2'd3};
                7 * 1024 + 2 * 64 +  7: lane_acc = {4'd1, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 2 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd1, 2'd2};
                7 * 1024 + 2 * 64 + 12: lane_acc = {4'd0, 2'd0, 4'd3, 2'd1};
                7 * 1024 + 2 * 64 + 26: lane_acc = {4'd7, 2'd3, 4'd7, 2'd3};
                7 * 1024 + 2 * 64 + 28: lane_acc = {4'd7, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 2 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd7, 2'd2};
                7 * 1024 + 3 * 64 +  6: lane_acc = {4'd1, 2'd1, 4'd1, 2'd1};
                7 * 1024 + 3 * 64 +  7: lane_acc = {4'd1, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 3 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd1, 2'd2};
                7 * 1024 + 3 * 64 + 12: lane_acc = {4'd0, 2'd0, 4'd3, 2'd1};
                7 * 1024 + 3 * 64 + 26: lane_acc = {4'd8, 2'd3, 4'd8, 2'd3};
                7 * 1024 + 3 * 64 + 28: lane_acc = {4'd8, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 3 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd8, 2'd2};
                7 * 1024 + 4 * 64 +  6: lane_acc = {4'd2, 2'd3, 4'd2, 2'd3};
                7 * 1024 + 4 * 64 +  7: lane_acc = {4'd2, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 4 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd2, 2'd2};
                7 * 1024 + 4 * 64 +  9: lane_acc = {4'd2, 2'd2, 4'd2, 2'd2};
                7 * 1024 + 4 * 64 + 12: lane_acc = {4'd0, 2'd0, 4'd3, 2'd1};
                7 * 1024 + 4 * 64 + 28: lane_acc = {4'd9, 2'd3, 4'd9, 2'd3};
                7 * 1024 + 4 * 64 + 29: lane_acc = {4'd9, 2'd2, 4'd0, 2'd0};
                7 * 1024 + 4 * 64 + 30: lane_acc = {4'd0, 2'd0, 4'd9, 2'd2};
                8 * 1024 + 0 * 64 +  6: lane_acc = {4'd0, 2'd3, 4'd0, 2'd3};
                8 * 1024 + 0 * 64 +  7: lane_acc = {4'd0, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 0 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd0, 2'd2};
                8 * 1024 + 0 * 64 + 27: lane_acc = {4'd7, 2'd3, 4'd7, 2'd3};
                8 * 1024 + 0 * 64 + 28: lane_acc = {4'd7, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 0 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd7, 2'd2};
                8 * 1024 + 1 * 64 +  6: lane_acc = {4'd0, 2'd1, 4'd0, 2'd1};
                8 * 1024 + 1 * 64 +  7: lane_acc = {4'd0, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 1 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd0, 2'd2};
                8 * 1024 + 1 * 64 + 27: lane_acc = {4'd8, 2'd3, 4'd8, 2'd3};
                8 * 1024 + 1 * 64 + 28: lane_acc = {4'd8, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 1 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd8, 2'd2};
                8 * 1024 + 2 * 64 +  6: lane_acc = {4'd1, 2'd3, 4'd1, 2'd3};
                8 * 1024 + 2 * 64 +  7: lane_acc = {4'd1, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 2 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd1, 2'd2};
                8 * 1024 + 2 * 64 + 27: lane_acc = {4'd9, 2'd3, 4'd9, 2'd3};
                8 * 1024 + 2 * 64 + 28: lane_acc = {4'd9, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 2 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd9, 2'd2};
                8 * 1024 + 3 * 64 +  6: lane_acc = {4'd1, 2'd1, 4'd1, 2'd1};
                8 * 1024 + 3 * 64 +  7: lane_acc = {4'd1, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 3 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd1, 2'd2};
                8 * 1024 + 3 * 64 + 27: lane_acc = {4'd10, 2'd3, 4'd10, 2'd3};
                8 * 1024 + 3 * 64 + 28: lane_acc = {4'd10, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 3 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd10, 2'd2};
                8 * 1024 + 4 * 64 +  6: lane_acc = {4'd2, 2'd3, 4'd2, 2'd3};
                8 * 1024 + 4 * 64 +  7: lane_acc = {4'd2, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 4 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd2, 2'd2};
                8 * 1024 + 4 * 64 + 27: lane_acc = {4'd11, 2'd3, 4'd11, 2'd3};
                8 * 1024 + 4 * 64 + 28: lane_acc = {4'd11, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 4 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd11, 2'd2};
                8 * 1024 + 5 * 64 +  6: lane_acc = {4'd2, 2'd1, 4'd2, 2'd1};
                8 * 1024 + 5 * 64 +  7: lane_acc = {4'd2, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 5 * 64 +  8: lane_acc = {4'd0, 2'd0, 4'd2, 2'd2};
                8 * 1024 + 5 * 64 + 27: lane_acc = {4'd12, 2'd3, 4'd12, 2'd3};
                8 * 1024 + 5 * 64 + 28: lane_acc = {4'd12, 2'd2, 4'd0, 2'd0};
                8 * 1024 + 5 * 64 + 29: lane_acc = {4'd0, 2'd0, 4'd12, 2'd2};
                default: lane_acc = 12'd0;
            endcase
        end
    endfunction

    // Merges: offset, I from accumulators and from products, Q likewise, home lanes of I and Q
    function [35:0] merge_at;
        input integer lanes;
        input integer result;
        begin
            case (lanes * 16 + result)
                6 * 16 +  0: merge_at = {6'd9, 6'b000010, 6'b000001, 6'b000010, 6'b000010, 3'd0, 3'd0};  // PI0
                6 * 16 +  1: merge_at = {6'd9, 6'b001000, 6'b000100, 6'b001000, 6'b001000, 3'd2, 3'd2};  // PI1
                6 * 16 +  2: merge_at = {6'd11, 6'b000100, 6'b001011, 6'b001110, 6'b000100, 3'd0, 3'd0};  // PI2
                6 * 16 +  3: merge_at = {6'd14, 6'b001110, 6'b000101, 6'b000000, 6'b000000, 3'd0, 3'd7};  // V
                6 * 16 +  4: merge_at = {6'd31, 6'b000000, 6'b000011, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD0
                6 * 16 +  5: merge_at = {6'd31, 6'b000000, 6'b001100, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD1
                6 * 16 +  6: merge_at = {6'd33, 6'b000000, 6'b000011, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD2
                6 * 16 +  7: merge_at = {6'd32, 6'b000000, 6'b000101, 6'b000000, 6'b000011, 3'd7, 3'd7};  // TO0
                6 * 16 +  8: merge_at = {6'd33, 6'b000000, 6'b001000, 6'b000000, 6'b000100, 3'd3, 3'd3};  // TO1
                6 * 16 +  9: merge_at = {6'd34, 6'b000000, 6'b000101, 6'b000000, 6'b000011, 3'd7, 3'd7};  // TO2
                6 * 16 + 10: merge_at = {6'd35, 6'b000000, 6'b000010, 6'b000000, 6'b000001, 3'd3, 3'd3};  // W0
                6 * 16 + 11: merge_at = {6'd36, 6'b000000, 6'b000001, 6'b001000, 6'b000000, 3'd2, 3'd2};  // W1
                6 * 16 + 12: merge_at = {6'd36, 6'b000000, 6'b001010, 6'b000000, 6'b000110, 3'd7, 3'd7};  // W2
                7 * 16 +  0: merge_at = {6'd9, 6'b000010, 6'b000001, 6'b000010, 6'b000010, 3'd0, 3'd0};  // PI0
                7 * 16 +  1: merge_at = {6'd9, 6'b001000, 6'b000100, 6'b001000, 6'b001000, 3'd2, 3'd2};  // PI1
                7 * 16 +  2: merge_at = {6'd10, 6'b000000, 6'b000011, 6'b000000, 6'b010100, 3'd4, 3'd4};  // PI2
                7 * 16 +  3: merge_at = {6'd13, 6'b011100, 6'b010001, 6'b000000, 6'b000000, 3'd1, 3'd7};  // V
                7 * 16 +  4: merge_at = {6'd27, 6'b000000, 6'b000001, 6'b000000, 6'b000000, 3'd1, 3'd7};  // TD0
                7 * 16 +  5: merge_at = {6'd27, 6'b000000, 6'b000110, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD1
                7 * 16 +  6: merge_at = {6'd27, 6'b000000, 6'b011000, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD2
                7 * 16 +  7: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd2, 3'd2};  // TO0
                7 * 16 +  8: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd3, 3'd3};  // TO1
                7 * 16 +  9: merge_at = {6'd31, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd4, 3'd4};  // TO2
                7 * 16 + 10: merge_at = {6'd31, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd0, 3'd0};  // W0
                7 * 16 + 11: merge_at = {6'd31, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd1, 3'd1};  // W1
                7 * 16 + 12: merge_at = {6'd31, 6'b000000, 6'b000101, 6'b000000, 6'b000011, 3'd7, 3'd7};  // W2
                8 * 16 +  0: merge_at = {6'd9, 6'b000010, 6'b000001, 6'b000010, 6'b000010, 3'd0, 3'd0};  // PI0
                8 * 16 +  1: merge_at = {6'd9, 6'b001000, 6'b000100, 6'b001000, 6'b001000, 3'd2, 3'd2};  // PI1
                8 * 16 +  2: merge_at = {6'd9, 6'b100000, 6'b010000, 6'b100000, 6'b100000, 3'd4, 3'd4};  // PI2
                8 * 16 +  3: merge_at = {6'd13, 6'b000000, 6'b111111, 6'b000000, 6'b000000, 3'd7, 3'd7};  // V
                8 * 16 +  4: merge_at = {6'd26, 6'b000000, 6'b000011, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD0
                8 * 16 +  5: merge_at = {6'd26, 6'b000000, 6'b001100, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD1
                8 * 16 +  6: merge_at = {6'd26, 6'b000000, 6'b110000, 6'b000000, 6'b000000, 3'd7, 3'd7};  // TD2
                8 * 16 +  7: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd0, 3'd0};  // TO0
                8 * 16 +  8: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd1, 3'd1};  // TO1
                8 * 16 +  9: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd2, 3'd2};  // TO2
                8 * 16 + 10: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd3, 3'd3};  // W0
                8 * 16 + 11: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd4, 3'd4};  // W1
                8 * 16 + 12: merge_at = {6'd30, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 3'd5, 3'd5};  // W2
                default: merge_at = 36'd0;
            endcase
        end
    endfunction

    // Gain products: lane and offset of the finisher for k_i, I then Q
    function [8:0] gain_at;
        input integer lanes;
        input integer index;
        begin
            case (lanes * 8 + index)
                6 * 8 + 0: gain_at = {3'd0, 6'd28};
                6 * 8 + 1: gain_at = {3'd1, 6'd28};
                6 * 8 + 2: gain_at = {3'd2, 6'd28};
                6 * 8 + 3: gain_at = {3'd3, 6'd28};
                6 * 8 + 4: gain_at = {3'd1, 6'd30};
                6 * 8 + 5: gain_at = {3'd3, 6'd30};
                7 * 8 + 0: gain_at = {3'd3, 6'd23};
                7 * 8 + 1: gain_at = {3'd0, 6'd24};
                7 * 8 + 2: gain_at = {3'd1, 6'd24};
                7 * 8 + 3: gain_at = {3'd2, 6'd24};
                7 * 8 + 4: gain_at = {3'd3, 6'd24};
                7 * 8 + 5: gain_at = {3'd4, 6'd24};
                8 * 8 + 0: gain_at = {3'd0, 6'd22};
                8 * 8 + 1: gain_at = {3'd1, 6'd22};
                8 * 8 + 2: gain_at = {3'd2, 6'd22};
                8 * 8 + 3: gain_at = {3'd3, 6'd22};
                8 * 8 + 4: gain_at = {3'd4, 6'd22};
                8 * 8 + 5: gain_at = {3'd5, 6'd22};
                default: gain_at = 9'd0;
            endcase
        end
    endfunction

    // Division: unit and start offset for T00, T11, T22, T01, T02, T12 (I then Q)
    function [7:0] divide_at;
        input integer lanes;
        input integer index;
        begin
            case (lanes * 16 + index)
                6 * 16 + 0: divide_at = {2'd0, 6'd32};  // T00
                6 * 16 + 1: divide_at = {2'd1, 6'd32};  // T11
                6 * 16 + 2: divide_at = {2'd0, 6'd34};  // T22
                6 * 16 + 3: divide_at = {2'd0, 6'd33};  // T01I
                6 * 16 + 4: divide_at = {2'd1, 6'd33};  // T01Q
                6 * 16 + 5: divide_at = {2'd1, 6'd34};  // T02I
                6 * 16 + 6: divide_at = {2'd2, 6'd34};  // T02Q
                6 * 16 + 7: divide_at = {2'd0, 6'd35};  // T12I
                6 * 16 + 8: divide_at = {2'd1, 6'd35};  // T12Q
                7 * 16 + 0: divide_at = {2'd0, 6'd28};  // T00
                7 * 16 + 1: divide_at = {2'd1, 6'd28};  // T11
                7 * 16 + 2: divide_at = {2'd0, 6'd29};  // T22
                7 * 16 + 3: divide_at = {2'd0, 6'd31};  // T01I
                7 * 16 + 4: divide_at = {2'd1, 6'd31};  // T01Q
                7 * 16 + 5: divide_at = {2'd0, 6'd32};  // T02I
                7 * 16 + 6: divide_at = {2'd1, 6'd32};  // T02Q
                7 * 16 + 7: divide_at = {2'd0, 6'd33};  // T12I
                7 * 16 + 8: divide_at = {2'd1, 6'd33};  // T12Q
                8 * 16 + 0: divide_at = {2'd0, 6'd27};  // T00
                8 * 16 + 1: divide_at = {2'd1, 6'd27};  // T11
                8 * 16 + 2: divide_at = {2'd0, 6'd28};  // T22
                8 * 16 + 3: divide_at = {2'd0, 6'd31};  // T01I
                8 * 16 + 4: divide_at = {2'd1, 6'd31};  // T01Q
                8 * 16 + 5: divide_at = {2'd0, 6'd32};  // T02I
                8 * 16 + 6: divide_at = {2'd1, 6'd32};  // T02Q
                8 * 16 + 7: divide_at = {2'd0, 6'd33};  // T12I
                8 * 16 + 8: divide_at = {2'd1, 6'd33};  // T12Q
                default: divide_at = 8'd0;
            endcase
        end
    endfunction

    // Pack the tables for the crossbar and the sum tree
    function [6*OFFS*16-1:0] pack_ops;
        input integer lanes;
        integer l;
        integer o;
        begin
            pack_ops = {6*OFFS*16{1'b0}};
            for (l = 0; l < 6; l = l + 1)
                for (o = 0; o < OFFS; o = o + 1)
                    pack_ops[(l*OFFS+o)*16 +: 16] = lane_op(lanes, l, o);
        end
    endfunction

    function [6*OFFS*12-1:0] pack_acc;
        input integer lanes;
        integer l;
        integer o;
        begin
            pack_acc = {6*OFFS*12{1'b0}};
            for (l = 0; l < 6; l = l + 1)
                for (o = 0; o < OFFS; o = o + 1)
                    pack_acc[(l*OFFS+o)*12 +: 12] = lane_acc(lanes, l, o);
        end
    endfunction

    function [13*36-1:0] pack_merge;
        input integer lanes;
        integer r;
        begin
            pack_merge = {13*36{1'b0}};
            for (r = 0; r < 13; r = r + 1)
                pack_merge[r*36 +: 36] = merge_at(lanes, r);
        end
    endfunction

    function [6*9-1:0] pack_gain;
        input integer lanes;
        integer n;
        begin
            pack_gain = {6*9{1'b0}};
            for (n = 0; n < 6; n = n + 1)
                pack_gain[n*9 +: 9] = gain_at(lanes, n);
        end
    endfunction

    function [9*8-1:0] pack_div;
        input integer lanes;
        integer n;
        begin
            pack_div = {9*8{1'b0}};
            for (n = 0; n < 9; n = n + 1)
                pack_div[n*8 +: 8] = divide_at(lanes, n);
        end
    endfunction

    localparam [6*OFFS*16-1:0] OP_TABLE    = pack_ops(SIZE);
    localparam [6*OFFS*12-1:0] ACC_TABLE   = pack_acc(SIZE);
    localparam [13*36-1:0]     MERGE_TABLE = pack_merge(SIZE);
    localparam [6*9-1:0]       GAIN_TABLE  = pack_gain(SIZE);
    localparam [9*8-1:0]       DIV_TABLE   = pack_div(SIZE);

    localparam integer V_OFF   = {26'd0, MERGE_TABLE[3*36+30 +: 6]};
    localparam integer NEG_OFF = V_OFF + 6;
    localparam integer XFER    = WC - II + 1;

    // An event at offset o of the update o cycles after its start
    function hit;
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

    always @(posedge clk) begin
        if (og[2]) begin
            s_chan   <= smp_chan;
            s_ast_i  <= smp_ast_i;
            s_ast_q  <= smp_ast_q;
            s_ref_i  <= smp_ref_i;
            s_ref_q  <= smp_ref_q;
            s_gap    <= smp_gap;
            s_bypass <= smp_bypass;
            s_freeze <= smp_freeze;
        end
        if (og[5]) begin
            s_sin    <= str_sin;
            s_cos    <= str_cos;
            s_coarse <= str_coarse;
        end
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
    reg  [5:0]  rec_fill;

    wire start = frame_end && pending && !cancel;
    wire [2:0] lane_valid = rec_valid & rec_update;
    wire [2:0] w_valid = lane_valid & ~rec_neg;

    // Output path read of history and weights, in the first free cycle of 2, 3 and 4
    localparam integer WH_AGE = (WH - 1) / II;
    localparam integer WC_AGE = (WC - 1) / II;

    wire hist_write = hit(slot, rec_valid, WH);
    wire wide_write = hit(slot, rec_valid, WC);
    wire pmat_write = wide_write && rec_update[WC_AGE];
    reg  oread_wait;
    reg  [3:1] ocap;
    wire oread_want = og[2] | oread_wait;
    wire ports_busy = sweep_write | start | hist_write | wide_write;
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

    // Sample record for the update, taken at edge 8
    always @(posedge clk) begin
        if (og[8]) begin
            wait_chan   <= s_chan;
            wait_update <= filtered && !s_freeze;
            wait_fill   <= fill_next;
            res_flag    <= filtered;
        end
    end

    // x' and coarse delay for the update, taken at edge 11
    wire [15:0] rot_i;
    wire [15:0] rot_q;

    always @(posedge clk) begin
        if (og[11]) begin
            wait_xi <= rot_i;
            wait_xq <= rot_q;
            wait_c  <= s_coarse;
        end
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

    always @(posedge clk) begin
        if (frame_end) begin
            rec_chan <= {rec_chan[15:0], wait_chan};
            rec_fill <= {rec_fill[2:0], wait_fill};
            rec_neg  <= {rec_neg[1:0], 1'b0};
        end else if (neg_event) begin
            rec_neg[NEG_AGE] <= recip_negative;
        end
    end

    // SRAM port requests
    wire [7:0] wh_chan = rec_chan[WH_AGE*8 +: 8];
    wire [7:0] wc_chan = rec_chan[WC_AGE*8 +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_en   <= 1'b0;
            hist_we   <= 1'b0;
            hist_addr <= 8'd0;
            wgt_en    <= 1'b0;
            wgt_we    <= 1'b0;
            wgt_addr  <= 8'd0;
            pmat_en   <= 1'b0;
            pmat_we   <= 1'b0;
            pmat_addr <= 8'd0;
        end else begin
            hist_en <= sweep_write | start | hist_write | oread_issue;
            hist_we <= sweep_write | hist_write;
            wgt_en  <= sweep_write | start | wide_write | oread_issue;
            wgt_we  <= sweep_write | wide_write;
            pmat_en <= sweep_write | start | pmat_write;
            pmat_we <= sweep_write | pmat_write;
            if (sweep_write) begin
                hist_addr <= sweep_addr;
                wgt_addr  <= sweep_addr;
                pmat_addr <= sweep_addr;
            end else if (start) begin
                hist_addr <= wait_chan;
                wgt_addr  <= wait_chan;
                pmat_addr <= wait_chan;
            end else begin
                if (hist_write)
                    hist_addr <= wh_chan;
                else if (oread_issue)
                    hist_addr <= og[2] ? smp_chan : s_chan;
                if (wide_write) begin
                    wgt_addr  <= wc_chan;
                    pmat_addr <= wc_chan;
                end else if (oread_issue) begin
                    wgt_addr <= og[2] ? smp_chan : s_chan;
                end
            end
        end
    end

    // Staging of W and P and the write data
    reg  [119:0] w_stage0;
    reg  [119:0] w_stage1;
    reg  [215:0] p_stage;
    wire [119:0] w_new;
    wire [2:0]   w_load;
    wire [215:0] p_final;
    wire [255:0] p_initial = {184'd0, cfg_delta, cfg_delta, cfg_delta};

    always @(posedge clk) begin
        if (hit(slot, rec_valid, 3))
            w_stage0 <= wgt_rdata[119:0];
        if (hit(slot, rec_valid, II + 3))
            w_stage1 <= w_stage0;
        if (hit(slot, lane_valid, II + 2))
            p_stage <= pmat_rdata[215:0];
    end

    always @(posedge clk) begin
        if (sweep_write)
            hist_wdata <= 128'd0;
        else if (hit(slot, rec_valid, 3))
            hist_wdata <= {hist_rdata[95:0], wait_xq, wait_xi};
    end

    integer j;
    always @(posedge clk) begin
        if (sweep_write) begin
            wgt_wdata <= 128'd0;
        end else if (hit(slot, rec_valid, XFER)) begin
            wgt_wdata <= {5'd0, rec_fill[((XFER - 1) / II)*3 +: 3], w_stage1};
        end else begin
            for (j = 0; j < 3; j = j + 1)
                if (w_load[j])
                    wgt_wdata[40*j +: 40] <= w_new[40*j +: 40];
        end
    end

    always @(posedge clk) begin
        if (sweep_write)
            pmat_wdata <= p_initial;
        else if (hit(slot, lane_valid, XFER))
            pmat_wdata <= {40'd0, p_stage};
        else if (pmat_write)
            pmat_wdata <= rec_neg[WC_AGE] ? p_initial : {40'd0, p_final};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            neg_alpha_event <= 1'b0;
        else
            neg_alpha_event <= pmat_write && rec_neg[WC_AGE];
    end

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
        .slot       (slot),
        .lane_valid (lane_valid),
        .og         (og),
        .capture    (capture),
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
        .p_old      (pmat_wdata[215:0]),
        .w_old      (wgt_wdata[119:0]),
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
        .p_final    (p_final)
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

    // No lane and no SRAM port is booked twice in a cycle
    wire hist_clash = (sweep_write & (start | hist_write)) | (start & hist_write);
    wire wide_clash = (sweep_write & (start | wide_write)) | (start & wide_write);
    wire double_booked = lane_clash | hist_clash | wide_clash | oread_late;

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

    // Read data bits outside the words' layout
    wire unused_rdata = &{1'b0, wgt_rdata[127:123], pmat_rdata[255:216]};

endmodule
