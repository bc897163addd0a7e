// Steering phase and coarse delay

module steering (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        epoch,
    input  wire        sof_taken,
    input  wire [7:0]  smp_chan,
    input  wire        coef_write,
    input  wire        commit_write,
    input  wire        coef_bank,
    input  wire [2:0]  coef_index,
    input  wire [31:0] coef_wdata,
    output wire [31:0] coef_rdata,
    output reg         bank_active,
    output reg  [1:0]  bank_ready,
    output reg         swap_pending,
    output reg         skip_event,
    output reg  [15:0] str_sin,
    output reg  [15:0] str_cos,
    output reg  [1:0]  str_coarse
);

    // Terms of a bank, 32 bits each: T0, T1, T2, F0, F1, F2
    wire [191:0] bank0;
    wire [191:0] bank1;

    reg        epoch_seen;
    reg [31:0] tau;
    reg [31:0] delta_tau;
    reg [31:0] phi;
    reg [31:0] delta_phi;

    // Register the epoch strobe with the beam port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_seen <= 1'b0;
        end else begin
            epoch_seen <= epoch;
        end
    end

    // Clock the coefficient words and the forward differences through gates.
    // Open the gates during the reset too, because a reset that is already low
    // at time zero gives the simulator no edge to load the reset values on.
    wire resetting = ~rst_n;

    // Write each coefficient word through its own gate
    genvar side;
    genvar entry;
    generate
        for (side = 0; side < 2; side = side + 1) begin : coefficient_bank
            for (entry = 0; entry < 6; entry = entry + 1) begin : coefficient
                localparam [0:0] BANK = side;
                localparam [2:0] INDEX = entry;

                wire       gclk;
                reg [31:0] word;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      ((coef_write & (coef_index == INDEX) & (coef_bank == BANK)) | resetting),
                    .test_enable (scan_en),
                    .gclk        (gclk)
                );

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        word <= 32'd0;
                    end else begin
                        word <= coef_wdata;
                    end
                end

                if (side == 0) begin : low
                    assign bank0[32*entry +: 32] = word;
                end else begin : high
                    assign bank1[32*entry +: 32] = word;
                end
            end
        end
    endgenerate

    // Read through a decoded index, so that every slice is constant. A
    // variable part-select here was elaborated differently by the sign-off
    // mutant reader. The commit and unused slots read zero.
    reg [31:0] read_word;

    always @(*) begin : read_coefficient
        integer term;
        read_word = 32'd0;
        for (term = 0; term < 6; term = term + 1)
            if ({29'd0, coef_index} == term)
                read_word = coef_bank ? bank1[32*term +: 32] : bank0[32*term +: 32];
    end

    assign coef_rdata = read_word;

    // Decide a swap at a valid start of spectrum
    wire [31:0] active_t2 = bank_active ? bank1[95:64] : bank0[95:64];
    wire [31:0] active_f2 = bank_active ? bank1[191:160] : bank0[191:160];
    wire [31:0] other_t0 = bank_active ? bank0[31:0] : bank1[31:0];
    wire [31:0] other_t1 = bank_active ? bank0[63:32] : bank1[63:32];
    wire [31:0] other_f0 = bank_active ? bank0[127:96] : bank1[127:96];
    wire [31:0] other_f1 = bank_active ? bank0[159:128] : bank1[159:128];
    wire        other_ready = bank_active ? bank_ready[0] : bank_ready[1];
    wire        serve = sof_taken & (swap_pending | epoch_seen);
    wire        swap = serve & other_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
            skip_event <= 1'b0;
            bank_active <= 1'b0;
        end else begin
            swap_pending <= ~sof_taken & (swap_pending | epoch_seen);
            skip_event <= serve & ~other_ready;
            bank_active <= bank_active ^ swap;
        end
    end

    // Update the ready bits, a write after a swap in the same cycle
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : ready
            wire written = coef_write & (coef_bank == b);
            wire committed = commit_write & (coef_bank == b);
            wire selected = swap & (bank_active != b);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_ready[b] <= 1'b0;
                end else if (committed) begin
                    bank_ready[b] <= 1'b1;
                end else if (written || selected) begin
                    bank_ready[b] <= 1'b0;
                end
            end
        end
    endgenerate

    // Load or advance the forward differences. A swap comes only with a
    // start of spectrum, so the start alone opens the gate.
    wire differences_clk;

    clock_gate u_differences_gate (
        .clk         (clk),
        .enable      (sof_taken | resetting),
        .test_enable (scan_en),
        .gclk        (differences_clk)
    );

    always @(posedge differences_clk or negedge rst_n) begin
        if (!rst_n) begin
            tau <= 32'd0;
            delta_tau <= 32'd0;
            phi <= 32'd0;
            delta_phi <= 32'd0;
        end else if (swap) begin
            tau <= other_t0;
            delta_tau <= other_t1;
            phi <= other_f0;
            delta_phi <= other_f1;
        end else begin
            tau <= tau + delta_tau;
            delta_tau <= delta_tau + active_t2;
            phi <= phi + delta_phi;
            delta_phi <= delta_phi + active_f2;
        end
    end

    // Multiply the channel by the delay fraction and add the phase
    reg [9:0] turn;
    reg [1:0] coarse_2;

    wire [23:0] fraction = tau[23:0];
    wire [23:0] phase = phi[31:8] + {16'd0, smp_chan} * fraction;
    wire        coarse_clamped = ~tau[31] & (tau[30:24] > 7'd1);

    always @(posedge clk) begin
        turn <= phase[23:14];
        coarse_2 <= tau[31] ? 2'd0 : coarse_clamped ? 2'd2 : tau[25:24];
    end

    // Fold the phase into the first eighth of the wave. An index past 128 in
    // the quarter is read as 256 minus the index with sine and cosine swapped.
    reg [7:0] octant_address;
    reg       swap_outputs;
    reg       sin_negative;
    reg       cos_negative;
    reg [1:0] coarse_3;

    wire [7:0] eighth = turn[7] ? 8'd0 - turn[7:0] : turn[7:0];

    always @(posedge clk) begin
        octant_address <= eighth;
        swap_outputs <= turn[8] ^ turn[7];
        sin_negative <= turn[9];
        cos_negative <= turn[9] ^ turn[8];
        coarse_3 <= coarse_2;
    end

    // Look up, swap and sign the table values
    wire [14:0] table_sin;
    wire [14:0] table_cos;

    sine_rom u_sine_rom (
        .address (octant_address),
        .sine    (table_sin),
        .cosine  (table_cos)
    );

    wire [15:0] sin_value = {1'b0, swap_outputs ? table_cos : table_sin};
    wire [15:0] cos_value = {1'b0, swap_outputs ? table_sin : table_cos};

    always @(posedge clk) begin
        str_sin <= sin_negative ? 16'd0 - sin_value : sin_value;
        str_cos <= cos_negative ? 16'd0 - cos_value : cos_value;
        str_coarse <= coarse_3;
    end

endmodule
