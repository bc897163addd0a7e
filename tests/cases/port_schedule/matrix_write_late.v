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
`endif
