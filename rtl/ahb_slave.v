// AHB-Lite slave

module ahb_slave (
    input  wire        hclk,
    input  wire        ahb_resetn,
    input  wire        scan_en,
    input  wire        ahb_sel,
    input  wire [11:0] ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire        ahb_ready,
    output reg  [31:0] ahb_rdata,
    output wire        ahb_readyout,
    output wire        ahb_resp,
    input  wire        core_ready_sync,
    input  wire        core_alive_sync,
    output wire        core_request,
    output reg         core_write,
    output reg  [9:0]  core_word,
    input  wire        core_done,
    input  wire        core_error,
    input  wire [31:0] core_rdata
);

    localparam [31:0] BLOCK_ID = 32'h52464931;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] ERROR_FIRST = 2'd2;
    localparam [1:0] ERROR_LAST = 2'd3;

    reg [1:0] state;

    // Judge the address phase
    wire accept = ahb_sel & ahb_trans[1] & ahb_ready;
    wire word_access = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'd0);
    wire local_read = ahb_addr[11:3] == 9'd0;
    wire refused = ~word_access | (local_read & ahb_write) | (~local_read & ~core_ready_sync);

    reg [1:0] accept_state;

    always @(*) begin
        if (refused) begin
            accept_state = ERROR_FIRST;
        end else if (local_read) begin
            accept_state = IDLE;
        end else begin
            accept_state = WAIT;
        end
    end

    // Step the data phase
    always @(posedge hclk or negedge ahb_resetn) begin
        if (!ahb_resetn) begin
            state <= IDLE;
        end else begin
            case (state)
                WAIT: begin
                    if (core_done) begin
                        state <= core_error ? ERROR_FIRST : IDLE;
                    end else if (!core_alive_sync) begin
                        state <= ERROR_FIRST;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                end
                default: begin
                    state <= accept ? accept_state : IDLE;
                end
            endcase
        end
    end

    assign ahb_readyout = (state != WAIT) & (state != ERROR_FIRST);
    assign ahb_resp = state[1];
    assign core_request = state == WAIT;

    // Capture a core access
    wire access_gclk;

    clock_gate u_access_gate (
        .clk         (hclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (access_gclk)
    );

    always @(posedge access_gclk) begin
        core_word <= ahb_addr[11:2];
        core_write <= ahb_write;
    end

    // Drive the read data
    wire [31:0] local_value = ahb_addr[2] ? {31'd0, core_ready_sync} : BLOCK_ID;

    wire local_load = accept & ~refused & local_read;
    wire core_load = core_request & core_done & ~core_write;
    wire rdata_gclk;

    // Open the gate during the reset as well, so that the simulator sees an
    // edge to load the reset value on even when the reset starts low.
    clock_gate u_rdata_gate (
        .clk         (hclk),
        .enable      (local_load | core_load | ~ahb_resetn),
        .test_enable (scan_en),
        .gclk        (rdata_gclk)
    );

    always @(posedge rdata_gclk or negedge ahb_resetn) begin
        if (!ahb_resetn) begin
            ahb_rdata <= 32'd0;
        end else if (local_load) begin
            ahb_rdata <= local_value;
        end else begin
            ahb_rdata <= core_rdata;
        end
    end

endmodule
