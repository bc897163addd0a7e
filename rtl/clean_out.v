// Cleaned output port

module clean_out (
    input  wire        clk,
    input  wire        rst_n,
`ifdef RFI_SRAM512
    input  wire        scan_en,
`endif
    input  wire        smp_valid,
    input  wire [7:0]  smp_chan,
    input  wire [15:0] smp_ast_i,
    input  wire [15:0] smp_ast_q,
    input  wire        res_valid,
    input  wire [15:0] res_i,
    input  wire [15:0] res_q,
    output reg  [15:0] clean_i,
    output reg  [15:0] clean_q,
    output reg  [7:0]  clean_chan,
    output reg         clean_valid,
    output reg         clean_flag
);

    // Stage n of the delay line holds the record of cycle n + 2, and the
    // last stage meets the result of cycle 19.
    localparam DEPTH = 18;

    reg [DEPTH-1:0]    valid_line;
`ifndef RFI_SRAM512
    reg [8*DEPTH-1:0]  chan_line;
    reg [32*DEPTH-1:0] ast_line;
`endif

    // Delay the sample record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= {DEPTH{1'b0}};
        end else begin
            valid_line <= {valid_line[DEPTH-2:0], smp_valid};
        end
    end

`ifdef RFI_SRAM512
    // The derivative keeps the records in a rotating buffer of DEPTH
    // entries in place of the line. The one-hot slot names the entry that
    // is read in this cycle and written at its end, so an entry is read
    // DEPTH cycles after it was written, as the last stage of the line is.
    // An entry is written only for a valid sample, through its own clock
    // gate, and late_valid masks every other entry.
    reg [DEPTH-1:0] slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            slot <= {slot[DEPTH-2:0], slot[DEPTH-1]};
        end
    end

    wire [40*DEPTH-1:0] picked;

    genvar n;
    generate
        for (n = 0; n < DEPTH; n = n + 1) begin : entry
            reg [39:0] record;
            wire       record_gclk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (slot[n] & smp_valid),
                .test_enable (scan_en),
                .gclk        (record_gclk)
            );

            always @(posedge record_gclk) begin
                record <= {smp_chan, smp_ast_q, smp_ast_i};
            end

            if (n == 0) begin : first
                assign picked[39:0] = record & {40{slot[0]}};
            end else begin : more
                assign picked[40*n +: 40] = picked[40*(n-1) +: 40] | (record & {40{slot[n]}});
            end
        end
    endgenerate

    wire        late_valid = valid_line[DEPTH-1];
    wire [7:0]  late_chan = picked[40*DEPTH-1 -: 8];
    wire [15:0] late_ast_i = picked[40*DEPTH-25 -: 16];
    wire [15:0] late_ast_q = picked[40*DEPTH-9 -: 16];
`else
    always @(posedge clk) begin
        chan_line <= {chan_line[8*DEPTH-9:0], smp_chan};
        ast_line <= {ast_line[32*DEPTH-33:0], smp_ast_q, smp_ast_i};
    end

    wire        late_valid = valid_line[DEPTH-1];
    wire [7:0]  late_chan = chan_line[8*DEPTH-1 -: 8];
    wire [15:0] late_ast_i = ast_line[32*DEPTH-17 -: 16];
    wire [15:0] late_ast_q = ast_line[32*DEPTH-1 -: 16];
`endif

    // Select the error or the bypassed sample
    wire filtered = late_valid & res_valid;
    wire bypassed = late_valid & ~res_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_valid <= 1'b0;
            clean_flag <= 1'b0;
            clean_chan <= 8'd0;
            clean_i <= 16'd0;
            clean_q <= 16'd0;
        end else begin
            clean_valid <= late_valid;
            clean_flag <= bypassed;
            clean_chan <= late_chan & {8{late_valid}};
            clean_i <= (res_i & {16{filtered}}) | (late_ast_i & {16{bypassed}});
            clean_q <= (res_q & {16{filtered}}) | (late_ast_q & {16{bypassed}});
        end
    end

endmodule
