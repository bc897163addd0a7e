// Register access bridge from hclk to clk

module ahb_bridge (
    input  wire        hclk,
    input  wire        ahb_resetn,
    input  wire        scan_en,
    input  wire        core_request,
    input  wire        core_write,
    input  wire [9:0]  core_word,
    input  wire [31:0] ahb_wdata,
    output wire        core_done,
    output wire        core_error,
    output wire [31:0] core_rdata,
    output wire        core_ready_sync,
    output wire        core_alive_sync,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    output wire        access_strobe,
    output wire        access_write,
    output wire [9:0]  access_word,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata,
    input  wire        access_error
);

    reg        request;
    reg [1:0]  settle_count;
    reg        held_write;
    reg [9:0]  held_word;
    reg [31:0] held_wdata;
    reg        acknowledge;
    reg        armed;
    reg        core_ready_flag;
    reg        core_alive;
    reg [31:0] result_rdata;
    reg        result_error;

    wire acknowledge_sync;
    wire request_sync;

    // hclk side

    // Hold off a new request for three cycles after the fabric reset. The
    // core side can still acknowledge a request that the reset cut short,
    // and that late pulse must clear the synchronizer before it could be
    // taken for the answer to the next request.
    always @(posedge hclk or negedge ahb_resetn) begin
        if (!ahb_resetn) begin
            settle_count <= 2'd3;
        end else if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
        end
    end

    wire launch = core_request & ~request & ~acknowledge_sync & (settle_count == 2'd0);

    // Raise the request, drop it on the acknowledge or an abandoned transfer
    always @(posedge hclk or negedge ahb_resetn) begin
        if (!ahb_resetn) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (acknowledge_sync || !core_request) begin
            request <= 1'b0;
        end
    end

    // Load the holding registers only while the handshake is idle
    wire held_gclk;

    clock_gate u_held_gate (
        .clk         (hclk),
        .enable      (launch),
        .test_enable (scan_en),
        .gclk        (held_gclk)
    );

    always @(posedge held_gclk) begin
        held_write <= core_write;
        held_word <= core_word;
        held_wdata <= ahb_wdata;
    end

    assign core_done = request & acknowledge_sync;

    sync_2ff u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (ahb_resetn),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // Keep the core state across a fabric reset, so that a transfer in the
    // first cycle after it is judged on the real state of the core.
    sync_2ff u_ready_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_ready_flag),
        .q     (core_ready_sync)
    );

    sync_2ff u_alive_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_alive),
        .q     (core_alive_sync)
    );

    // clk side

    // Track the request across a core reset, so that the arming below
    // follows the real request and not the cleared synchronizer.
    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_sync)
    );

    // Flag the core state for hclk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready_flag <= 1'b0;
            core_alive <= 1'b0;
        end else begin
            core_ready_flag <= core_ready;
            core_alive <= 1'b1;
        end
    end

    // Arm only after the request was seen low, so that a request still
    // high from before a core reset is answered with ERROR and not done.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!request_sync) begin
            armed <= 1'b1;
        end
    end

    wire take = request_sync & ~acknowledge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    // Perform the access and hold its result
    assign access_strobe = take & armed;
    assign access_write = held_write;
    assign access_word = held_word;
    assign access_wdata = held_wdata;

    // Load the read data only for a performed access, and the error bit
    // only out of reset, so that an answer already in the hclk
    // synchronizer keeps its own data through a core reset.
    wire result_gclk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (access_strobe),
        .test_enable (scan_en),
        .gclk        (result_gclk)
    );

    always @(posedge result_gclk) begin
        result_rdata <= access_rdata;
    end

    always @(posedge clk) begin
        if (take && core_alive) begin
            result_error <= access_error | ~armed;
        end
    end

    assign core_rdata = result_rdata;
    assign core_error = result_error;

endmodule
