// Register port for the bridge miter

`ifdef MUTANT
module register_port_mutant (
`else
module register_port (
`endif
    input  wire        hclk,
    input  wire        ahb_resetn,
    input  wire        ahb_sel,
    input  wire [11:0] ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire        ahb_ready,
    input  wire [31:0] ahb_wdata,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    input  wire [31:0] access_rdata,
    input  wire        access_error,
    output wire [79:0] port_out
);

    wire        core_ready_sync;
    wire        core_alive_sync;
    wire        core_request;
    wire        core_write;
    wire [9:0]  core_word;
    wire        core_done;
    wire        core_error;
    wire [31:0] core_rdata;

    ahb_slave u_slave (
        .hclk            (hclk),
        .scan_en         (1'b0),
        .ahb_resetn      (ahb_resetn),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_ready       (ahb_ready),
        .ahb_rdata       (port_out[31:0]),
        .ahb_readyout    (port_out[32]),
        .ahb_resp        (port_out[33]),
        .core_ready_sync (core_ready_sync),
        .core_alive_sync (core_alive_sync),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_word       (core_word),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata)
    );

`ifdef MUTANT
    ahb_bridge_mutant u_bridge (
`else
    ahb_bridge u_bridge (
`endif
        .hclk            (hclk),
        .scan_en         (1'b0),
        .ahb_resetn      (ahb_resetn),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_word       (core_word),
        .ahb_wdata       (ahb_wdata),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata),
        .core_ready_sync (core_ready_sync),
        .core_alive_sync (core_alive_sync),
        .clk             (clk),
        .rst_n           (rst_n),
        .core_ready      (core_ready),
        .access_strobe   (port_out[34]),
        .access_write    (port_out[35]),
        .access_word     (port_out[45:36]),
        .access_wdata    (port_out[77:46]),
        .access_rdata    (access_rdata),
        .access_error    (access_error)
    );

    assign port_out[79:78] = 2'd0;

endmodule
