// Port schedule coverage on four 512x64 SRAMs

module sram512_schedule_cover (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] slot,
  input logic       granted,
  input logic       history_start,
  input logic       weights_start,
  input logic       start,
  input logic [2:0] rec_valid,
  input logic [2:0] rec_update,
  input logic       init_cmd,
  input logic       sweep_busy
);

  // First cycle of each output pair by the sample's frame phase, and the
  // stages of an update that an INIT cuts in a word pair
  localparam int II = 12;
  localparam int HISTORY_START [II] = '{2, 2, 2, 5, 4, 3, 2, 2, 2, 5, 4, 3};
  localparam int WEIGHTS_START [II] = '{2, 2, 2, 5, 4, 3, 2, 2, 5, 4, 3, 2};
  localparam int PAIR_STAGES [15] = '{1, 5, 6, 7, 8, 21, 24, 29, 30, 31, 32, 33, 34, 35, 36};

  int since_grant;
  int history_busy [II];
  int weights_busy [II];
  int history_all [II];
  int weights_all [II];
  int late_starts;
  int init_stages [48];
  int reset_slots [II];
  int reset_stages [48];
  int failures;

  // Updates in their reads and writes, with their offsets after F
  function automatic int updating(input logic [3:0] now, input logic starting, input logic [2:0] valid,
                                  input logic [2:0] update);
    int count = (now == 4'd0 && starting) ? 1 : 0;
    for (int age = 0; age < 3; age++)
      if (valid[age] && update[age] && offset_of(now, age) <= 35)
        count++;
    return count;
  endfunction

  function automatic int offset_of(input logic [3:0] now, input int age);
    return (now == 4'd0 ? II : int'(now)) + II * age;
  endfunction

  function automatic int phase_of(input int cycle);
    return (int'(slot) - cycle + 2 * II) % II;
  endfunction

  // Count each output pair by the sample's frame phase and its first cycle
  always @(posedge clk) begin
    if (granted)
      since_grant <= 3;
    else
      since_grant <= since_grant + 1;
  end

  always @(posedge clk) begin
    int cycle;
    int phase;
    cycle = granted ? 2 : since_grant;
    phase = phase_of(cycle);
    if (rst_n && history_start) begin
      history_all[phase]++;
      if (updating(slot, start, rec_valid, rec_update) == 3)
        history_busy[phase]++;
      if (cycle != HISTORY_START[phase]) begin
        late_starts++;
        $display("cover: history pair of phase %0d starts in cycle %0d, the schedule gives %0d",
                 phase, cycle, HISTORY_START[phase]);
      end
    end
    if (rst_n && weights_start) begin
      weights_all[phase]++;
      if (updating(slot, start, rec_valid, rec_update) == 3)
        weights_busy[phase]++;
      if (cycle != WEIGHTS_START[phase]) begin
        late_starts++;
        $display("cover: weight pair of phase %0d starts in cycle %0d, the schedule gives %0d",
                 phase, cycle, WEIGHTS_START[phase]);
      end
    end
  end

  // Note W + 1 - F of every updating update when an INIT takes effect
  always @(posedge clk) begin
    if (rst_n && init_cmd && !sweep_busy)
      for (int age = 0; age < 3; age++)
        if (rec_valid[age] && rec_update[age])
          init_stages[offset_of(slot, age)]++;
  end

  // Note the frame slot and the stages that a core reset cuts. The state is
  // taken a little after each edge, since the reset clears it at once.
  logic [3:0] held_slot;
  logic       held_start;
  logic [2:0] held_valid;
  logic [2:0] held_update;

  always @(posedge clk) begin
    #1;
    held_slot = slot;
    held_start = start;
    held_valid = rec_valid;
    held_update = rec_update;
  end

  always @(negedge rst_n) begin
    if (updating(held_slot, held_start, held_valid, held_update) == 3)
      reset_slots[held_slot]++;
    for (int age = 0; age < 3; age++)
      if (held_valid[age] && held_update[age])
        reset_stages[offset_of(held_slot, age)]++;
  end

  function automatic string row(input int counts [II]);
    string text = "";
    for (int index = 0; index < II; index++)
      text = {text, $sformatf(" %4d", counts[index])};
    return text;
  endfunction

  final begin
    failures = late_starts;
    $display("cover: phase                       %s", row('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}));
    $display("cover: history pair start cycle    %s", row(HISTORY_START));
    $display("cover: history pairs              %s", row(history_all));
    $display("cover:   with three updates       %s", row(history_busy));
    $display("cover: weight pair start cycle     %s", row(WEIGHTS_START));
    $display("cover: weight pairs               %s", row(weights_all));
    $display("cover:   with three updates       %s", row(weights_busy));
    $display("cover: core resets by frame slot   %s", row(reset_slots));
    for (int phase = 0; phase < II; phase++) begin
      if (history_busy[phase] == 0 || weights_busy[phase] == 0) begin
        failures++;
        $display("cover: no output pair of phase %0d with three updates in flight", phase);
      end
      if (reset_slots[phase] == 0) begin
        failures++;
        $display("cover: no core reset in frame slot %0d with three updates in flight", phase);
      end
    end
    for (int index = 0; index < 15; index++) begin
      $display("cover: INIT at W + 1 - F = %2d against %0d updates, core reset before the loads of F + %2d in %0d",
               PAIR_STAGES[index], init_stages[PAIR_STAGES[index]], PAIR_STAGES[index],
               reset_stages[PAIR_STAGES[index]]);
      if (init_stages[PAIR_STAGES[index]] == 0) begin
        failures++;
        $display("cover: no INIT at W + 1 - F = %0d", PAIR_STAGES[index]);
      end
    end
    if (failures == 0)
      $display("COVER PASS");
    else
      $display("COVER FAIL");
  end

endmodule

bind update_seq sram512_schedule_cover u_schedule_cover (
  .clk           (clk),
  .rst_n         (rst_n),
  .slot          (slot),
  .granted       (og[2]),
  .history_start (oh_issue0),
  .weights_start (ow_issue0),
  .start         (start),
  .rec_valid     (rec_valid),
  .rec_update    (rec_update),
  .init_cmd      (init_cmd),
  .sweep_busy    (sweep_busy)
);
