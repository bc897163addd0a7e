// Beam port and update contract

module beam_in #(
    parameter II = 12,
    parameter CHANNELS = 256
) (
    input  wire         clk,
    input  wire         rst_n,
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
    reg [CHANNELS-1:0] gap_flags;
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

            assign recent_hit[e] = live & (chan == port_chan);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    live <= 1'b0;
                    age <= 6'd0;
                    chan <= 8'd0;
                end else if (grant && next_entry == SLOT) begin
                    live <= 1'b1;
                    age <= 6'd1;
                    chan <= port_chan;
                end else if (live) begin
                    live <= age != 6'd63;
                    age <= age + 6'd1;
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
            smp_freeze <= freeze_mask[port_chan];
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
