// Port bookings with the matrix write one cycle late, which meets the next state read

`ifdef RFI_SRAM512
    // Port bookings of the update on the 512-word memories, in cycles after F.
    // Every access is a pair of words of one channel, word 0 and then word 1 in
    // the next cycle.
    localparam integer H_WRITE  = 6;
    localparam integer P_REREAD = 20;
    localparam integer W_REREAD = 23;
    localparam integer W_WRITE  = 30;
    localparam integer P_WRITE  = 35;
    localparam integer P_XFER   = P_REREAD + 4;
    localparam integer W_XFER   = W_REREAD + 4;

    // Sweep words, as the design writes them
        else if (sweep_write)
            wgt_addr <= {sweep_addr, 1'b0};
        else if (sweep_write)
            pmat_addr <= {sweep_addr, 1'b1};
    wire [63:0]  wgt_phys0 = {sweep_mark, wgt_word[59:40], wgt_word[122:120], wgt_word[39:0]};
    wire [127:0] pmat_phys1 = {sweep_mark, 31'd0, pmat_word[215:192], pmat_word[71:0]};
`endif
