// Counting property of FLOORED

module harness (
    input wire        clk,
    input wire        access_strobe,
    input wire        access_write,
    input wire [9:0]  access_word,
    input wire [31:0] access_wdata,
    input wire        sweep_busy,
    input wire        sample_taken,
    input wire        sample_granted,
    input wire        skip_event,
    input wire        neg_alpha_event,
    input wire        floor_event,
    input wire        bank_active,
    input wire [1:0]  bank_ready,
    input wire        swap_pending,
    input wire [31:0] coef_rdata
);

    wire [31:0] access_rdata;
    wire        access_error;
    wire        core_ready;
    wire        coef_write;
    wire        commit_write;
    wire        coef_bank;
    wire [2:0]  coef_index;
    wire [3:0]  cfg_k;
    wire [22:0] cfg_delta;
    wire [22:0] cfg_floor;
    wire        init_cmd;
    wire [255:0] bypass_mask;
    wire [255:0] freeze_mask;

    // Hold the core reset off, so that the counter starts from any value
    reg_file dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .scan_en         (1'b0),
        .access_strobe   (access_strobe),
        .access_write    (access_write),
        .access_word     (access_word),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .access_error    (access_error),
        .sweep_busy      (sweep_busy),
        .core_ready      (core_ready),
        .sample_taken    (sample_taken),
        .sample_granted  (sample_granted),
        .skip_event      (skip_event),
        .neg_alpha_event (neg_alpha_event),
        .floor_event     (floor_event),
        .bank_active     (bank_active),
        .bank_ready      (bank_ready),
        .swap_pending    (swap_pending),
        .coef_rdata      (coef_rdata),
        .coef_write      (coef_write),
        .commit_write    (commit_write),
        .coef_bank       (coef_bank),
        .coef_index      (coef_index),
        .cfg_k           (cfg_k),
        .cfg_delta       (cfg_delta),
        .cfg_floor       (cfg_floor),
        .init_cmd        (init_cmd),
        .bypass_mask     (bypass_mask),
        .freeze_mask     (freeze_mask)
    );

    // Keep the last two steps' clock, inputs and read
    wire [255:0] now = {137'd0, access_strobe, access_write, access_wdata, sweep_busy, sample_taken,
                        sample_granted, skip_event, neg_alpha_event, bank_active, bank_ready, swap_pending,
                        coef_rdata, clk, access_word, floor_event, access_rdata};
    wire [255:0] was;
    wire [255:0] was_before;
    wire         first;
    wire         first_before;

    formal_past u_past (
        .now   (now),
        .was   (was),
        .first (first)
    );

    formal_past u_past_before (
        .now   (was),
        .was   (was_before),
        .first (first_before)
    );

    wire        clk_was = was[43];
    wire [9:0]  word_before = was_before[42:33];
    wire        event_before = was_before[32];
    wire [31:0] read_before = was_before[31:0];

    always @* begin
        // Toggle the clock every step, and change the inputs only while
        // it is low, so that a rising edge sees stable inputs
        if (first) begin
            assume (!clk);
        end else begin
            assume (clk == !clk_was);
            if (clk)
                assume (now[118:44] == was[118:44] && now[42:32] == was[42:32]);
        end

        // Check that two reads of FLOORED one cycle apart differ by the
        // event of that cycle, at every count and whatever was written
        if (!first && !first_before && !clk && word_before == 10'h010 && access_word == 10'h010)
            assert (access_rdata == read_before + {31'd0, event_before});

        // Check that only a read of FLOORED is accepted
        if (access_word == 10'h010) begin
            assert (access_error == (!core_ready || access_write));
            assert (!coef_write && !commit_write);
        end
    end

endmodule
