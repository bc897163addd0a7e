// Beam port and update contract

module beam_in #(
    parameter II = 12,
    parameter CHANNELS = 256
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  beam_ast_i,
    input  wire [15:0]  beam_ast_q,
    input  wire [15:0]  beam_ref_i,
    input  wire [15:0]  beam_ref_q,
    input  wire [7:0]   beam_chan,
    input  wire         beam_valid,
    input  wire         beam_sof,
    input  wire         core_ready,
    input  wire         sweep_busy,
    input  wire [255:0] bypass_mask,
    input  wire [255:0] freeze_mask,
    input  wire         freeze_all,
    output wire         sof_taken,
    output reg          smp_valid,
    output reg          smp_grant,
    output reg  [7:0]   smp_chan,
    output reg  [15:0]  smp_ast_i,
    output reg  [15:0]  smp_ast_q,
    output reg  [15:0]  smp_ref_i,
    output reg  [15:0]  smp_ref_q,
    output reg          smp_gap,
    output reg          smp_bypass,
    output reg          smp_freeze
);

    // A granted sample of the same channel blocks for 64 cycles, and grants
    // are II apart, so this many recent grants can still block a sample.
    localparam integer ENTRIES = 63 / II;
    localparam [3:0] HOLD = II[3:0] - 4'd1;
    localparam [2:0] LAST_ENTRY = ENTRIES[2:0] - 3'd1;

    reg        port_valid;
    reg        port_sof;
    reg [7:0]  port_chan;
    reg [15:0] port_ast_i;
    reg [15:0] port_ast_q;
    reg [15:0] port_ref_i;
    reg [15:0] port_ref_q;

    reg [3:0]          hold_count;
`ifdef RFI_SRAM512
    wire [CHANNELS-1:0] gap_flags;
`else
    reg [CHANNELS-1:0] gap_flags;
`endif
    reg [2:0]          next_entry;

    wire [ENTRIES-1:0] recent_hit;

    // Register the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_sof <= 1'b0;
        end else begin
            port_valid <= beam_valid;
            port_sof <= beam_sof;
        end
    end

    always @(posedge clk) begin
        port_chan <= beam_chan;
        port_ast_i <= beam_ast_i;
        port_ast_q <= beam_ast_q;
        port_ref_i <= beam_ref_i;
        port_ref_q <= beam_ref_q;
    end

    assign sof_taken = port_valid & port_sof;

    // Decide the grant
    wire in_range = {1'b0, port_chan} < CHANNELS;
    wire spacing_ok = hold_count == 4'd0;
    wire grant = port_valid & core_ready & in_range & spacing_ok & ~|recent_hit;
    wire gap_set = port_valid & ~grant & core_ready & in_range;

    // Count the spacing since the last grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 4'd0;
        end else if (grant) begin
            hold_count <= HOLD;
        end else if (!spacing_ok) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    // Keep the recent grants with their ages
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : recent
            localparam [2:0] SLOT = e;

            reg       live;
            reg [5:0] age;
            reg [7:0] chan;

            wire load = grant & (next_entry == SLOT);
            wire chan_gclk;

            assign recent_hit[e] = live & (chan == port_chan);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    live <= 1'b0;
                    age <= 6'd0;
                end else if (load) begin
                    live <= 1'b1;
                    age <= 6'd1;
                end else if (live) begin
                    live <= age != 6'd63;
                    age <= age + 6'd1;
                end
            end

            // Load the channel through its own gate, which also opens
            // during the reset for the simulator's sake
            clock_gate u_chan_gate (
                .clk         (clk),
                .enable      (load | ~rst_n),
                .test_enable (scan_en),
                .gclk        (chan_gclk)
            );

            always @(posedge chan_gclk or negedge rst_n) begin
                if (!rst_n) begin
                    chan <= 8'd0;
                end else begin
                    chan <= port_chan;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_entry <= 3'd0;
        end else if (grant) begin
            next_entry <= (next_entry == LAST_ENTRY) ? 3'd0 : next_entry + 3'd1;
        end
    end

    // Track the history gaps
`ifdef RFI_SRAM512
    // The derivative clocks the flags in banks of eight, each bank through
    // its own gate, which opens for a sweep, for a write to one of its
    // channels, and during the reset for the simulator's sake. Each bank
    // takes the same next value as the flags of the line below.
    genvar b;
    generate
        // Stop elaboration for a channel count that fills no whole bank
        if (CHANNELS % 8 != 0) begin : bad_channels
            channels_must_be_a_multiple_of_eight u_stop ();
        end
        for (b = 0; b < CHANNELS / 8; b = b + 1) begin : gap_bank
            localparam [4:0] BANK = b;

            reg [7:0] flags;
            wire      bank_gclk;
            wire      bank_hit = port_chan[7:3] == BANK;

            clock_gate u_gap_gate (
                .clk         (clk),
                .enable      (sweep_busy | ((gap_set | grant) & bank_hit) | ~rst_n),
                .test_enable (scan_en),
                .gclk        (bank_gclk)
            );

            always @(posedge bank_gclk or negedge rst_n) begin
                if (!rst_n) begin
                    flags <= 8'd0;
                end else if (sweep_busy) begin
                    flags <= 8'd0;
                end else if (gap_set & bank_hit) begin
                    flags[port_chan[2:0]] <= 1'b1;
                end else if (grant & bank_hit) begin
                    flags[port_chan[2:0]] <= 1'b0;
                end
            end

            assign gap_flags[8*b +: 8] = flags;
        end
    endgenerate
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_flags <= {CHANNELS{1'b0}};
        end else if (sweep_busy) begin
            gap_flags <= {CHANNELS{1'b0}};
        end else if (gap_set) begin
            gap_flags[port_chan] <= 1'b1;
        end else if (grant) begin
            gap_flags[port_chan] <= 1'b0;
        end
    end
`endif

    // Drive the cycle-1 record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_grant <= 1'b0;
            smp_gap <= 1'b0;
            smp_bypass <= 1'b0;
            smp_freeze <= 1'b0;
        end else begin
            smp_valid <= port_valid;
            smp_grant <= grant;
            smp_gap <= gap_flags[port_chan] & in_range;
            smp_bypass <= bypass_mask[port_chan];
            smp_freeze <= freeze_mask[port_chan] | freeze_all;
        end
    end

    always @(posedge clk) begin
        smp_chan <= port_chan;
        smp_ast_i <= port_ast_i;
        smp_ast_q <= port_ast_q;
        smp_ref_i <= port_ref_i;
        smp_ref_q <= port_ref_q;
    end

endmodule
