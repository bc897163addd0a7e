// Core register file

module reg_file #(
    parameter LANES = 8,
    parameter II = 12,
    parameter CHANNELS = 256
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         access_strobe,
    input  wire         access_write,
    input  wire [9:0]   access_word,
    input  wire [31:0]  access_wdata,
    output wire [31:0]  access_rdata,
    output wire         access_error,
    input  wire         sweep_busy,
    output wire         core_ready,
    input  wire         sample_taken,
    input  wire         sample_granted,
    input  wire         skip_event,
    input  wire         neg_alpha_event,
    input  wire         floor_event,
    input  wire         bank_active,
    input  wire [1:0]   bank_ready,
    input  wire         swap_pending,
    input  wire [31:0]  coef_rdata,
    output wire         coef_write,
    output wire         commit_write,
    output wire         coef_bank,
    output wire [2:0]   coef_index,
    output reg  [3:0]   cfg_k,
    output reg  [22:0]  cfg_delta,
    output reg  [22:0]  cfg_floor,
    output reg          init_cmd,
    output reg          freeze_all,
    output wire [255:0] bypass_mask,
    output wire [255:0] freeze_mask
);

    reg        sweep_started;
    reg [31:0] samples;
    reg [31:0] refused;
    reg [31:0] skipped;
    reg [31:0] neg_alpha;
    reg [31:0] floored;

    // Hold the core ready from the first sweep on, in case the sweep flag
    // rises a cycle after the reset ends.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_started <= 1'b0;
        end else if (sweep_busy) begin
            sweep_started <= 1'b1;
        end
    end

    assign core_ready = sweep_started & ~sweep_busy;

    // Decode the word address
    wire hit_control = access_word == 10'h004;
    wire hit_status = access_word == 10'h005;
    wire hit_delta = access_word == 10'h006;
    wire hit_floor = access_word == 10'h007;
    wire hit_channels = access_word == 10'h008;
    wire hit_counter = access_word[9:2] == 8'h03;
    wire hit_bank = (access_word[9:4] == 6'h04) & (access_word[2:0] != 3'd7);
    wire hit_commit = hit_bank & (access_word[2:0] == 3'd6);
    wire hit_term = hit_bank & ~hit_commit;
    wire hit_floored = access_word == 10'h010;
    wire hit_mask = access_word[9:4] == 6'h08;

    wire mapped = hit_control | hit_status | hit_delta | hit_floor | hit_channels | hit_counter | hit_floored | hit_bank | hit_mask;
    wire read_only = hit_status | hit_channels | hit_counter | hit_floored;
    wire active_bank = hit_bank & (access_word[3] == bank_active);

    // Refuse the access or perform it
    assign access_error = ~core_ready | ~mapped | (access_write & (read_only | active_bank));

    wire write = access_strobe & access_write & ~access_error;

    assign coef_bank = access_word[3];
    assign coef_index = access_word[2:0];
    assign coef_write = write & hit_term;
    assign commit_write = write & hit_commit;

    // Write the configuration
    wire [3:0] k_written = (access_wdata[3:2] == 2'd0) ? 4'd4 : access_wdata[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_k <= 4'd8;
            freeze_all <= 1'b0;
            init_cmd <= 1'b0;
        end else begin
            if (write && hit_control) begin
                cfg_k <= k_written;
                freeze_all <= access_wdata[9];
            end
            init_cmd <= write & hit_control & access_wdata[8];
        end
    end

    // Clock the wide words through gates on their writes. Open the gates
    // during the reset too, because a reset that is already low at time zero
    // gives the simulator no edge to load the reset values on.
    wire resetting = ~rst_n;
    wire delta_gclk;
    wire floor_gclk;

    clock_gate u_delta_gate (
        .clk         (clk),
        .enable      ((write & hit_delta) | resetting),
        .test_enable (scan_en),
        .gclk        (delta_gclk)
    );

    clock_gate u_floor_gate (
        .clk         (clk),
        .enable      ((write & hit_floor) | resetting),
        .test_enable (scan_en),
        .gclk        (floor_gclk)
    );

    always @(posedge delta_gclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_delta <= 23'h100000;
        end else begin
            cfg_delta <= access_wdata[22:0];
        end
    end

    always @(posedge floor_gclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_floor <= 23'h000080;
        end else begin
            cfg_floor <= access_wdata[22:0];
        end
    end

    // Write the channel masks, each word of 32 bits through its own gate.
    // Words 0 to 7 hold the bypass mask, words 8 to 15 the freeze mask.
    wire [511:0] masks;

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : mask_word
            localparam [3:0] INDEX = word;

            wire       gclk;
            reg [31:0] bits;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write & hit_mask & (access_word[3:0] == INDEX)) | resetting),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= 32'd0;
                end else begin
                    bits <= access_wdata;
                end
            end

            assign masks[32*word +: 32] = bits;
        end
    endgenerate

    assign bypass_mask = masks[255:0];
    assign freeze_mask = masks[511:256];

    // Count the status events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            samples <= 32'd0;
            refused <= 32'd0;
            skipped <= 32'd0;
            neg_alpha <= 32'd0;
            floored <= 32'd0;
        end else begin
            samples <= samples + {31'd0, sample_taken};
            refused <= refused + {31'd0, sample_taken & ~sample_granted};
            skipped <= skipped + {31'd0, skip_event};
            neg_alpha <= neg_alpha + {31'd0, neg_alpha_event};
            floored <= floored + {31'd0, floor_event};
        end
    end

    // Select the read data
    localparam [7:0] LANES_FIELD = LANES[7:0];
    localparam [7:0] II_FIELD = II[7:0];
    localparam [31:0] CHANNELS_VALUE = CHANNELS[31:0];

    wire [31:0] status_value = {8'd0, II_FIELD, LANES_FIELD, 4'd0, swap_pending, bank_ready, bank_active};
    wire [31:0] control_value = {22'd0, freeze_all, 5'd0, cfg_k};
    wire [127:0] counters = {neg_alpha, skipped, refused, samples};
    wire [31:0] counter_value = counters[32 * access_word[1:0] +: 32];
    wire [31:0] mask_value = masks[32 * access_word[3:0] +: 32];
    wire [31:0] commit_value = {31'd0, bank_ready[access_word[3]]};

    assign access_rdata = ({32{hit_control}} & control_value)
                        | ({32{hit_status}} & status_value)
                        | ({32{hit_delta}} & {9'd0, cfg_delta})
                        | ({32{hit_floor}} & {9'd0, cfg_floor})
                        | ({32{hit_channels}} & CHANNELS_VALUE)
                        | ({32{hit_counter}} & counter_value)
                        | ({32{hit_floored}} & floored)
                        | ({32{hit_term}} & coef_rdata)
                        | ({32{hit_commit}} & commit_value)
                        | ({32{hit_mask}} & mask_value);

endmodule
