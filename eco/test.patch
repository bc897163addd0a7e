--- a/design.json
+++ b/design.json
@@ -47,7 +47,7 @@
       "+test=registers",
       "+test=init",
       "+test=forgetting",
-      "+test=floor"
+      "+test=floor +then=freeze_all"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -70,6 +70,7 @@
 TRANS_NONSEQ = 2
 
 GAP_AFTER_COMMAND = 1000
+LATENCY = 20
 
 # raced writes: any frame phase, and the edges from a write to the end of an update it cancels
 ANY_PHASE = 0xFF
@@ -112,6 +113,8 @@
         self.race_state = None
         self.race_error = None
         self.outputs = []
+        self.held = 0
+        self.held_takes = []
         self.notes = []
         rm.STATS.clear()
 
@@ -128,7 +131,8 @@
         return len(self.words) - 1
 
     def write_file(self, path):
-        header = OP_HEADER << 184 | (len(self.words) + 2) << 168 | MAGIC << 96 | self.lanes << 64
+        header = (OP_HEADER << 184 | (len(self.words) + 2) << 168 | MAGIC << 96 | self.lanes << 64
+                  | self.held << 32)
         lines = ["%048x" % header] + ["%048x" % word for word in self.words] + ["%048x" % 0]
         with open(path, "w") as handle:
             handle.write("\n".join(lines) + "\n")
@@ -144,10 +148,16 @@
         if self.pending_init is None and check == CHECK_INIT:
             raise ValueError("init window check outside a window")
         self.outputs.append((out, ast, check))
-        self.emit(OP_SAMPLE, delay, chan, (sof | epoch << 1, check, out.flag, 0, 0),
+        self.emit(OP_SAMPLE, delay, chan, (sof | epoch << 1 | out.held << 2, check, out.flag, 0, 0),
                   data=(pack(*ast), pack(*ref), pack(*out.value), 0))
+        self._count_held(out, self.cycle)
         return out
 
+    def _count_held(self, out, take):
+        if out.held:
+            self.held += 1
+            self.held_takes.append((len(self.words) - 1, take))
+
     def idle(self, cycles, epoch=0):
         assert cycles >= 1
         self.cycle += cycles
@@ -209,6 +219,12 @@
 
     def core_reset(self, hold=12):
         assert not self.in_background
+        # a held sample whose output the reset cuts is not checked, so its mark is taken back
+        for index, take in self.held_takes:
+            if take + LATENCY > self.cycle:
+                self.words[index] &= ~(1 << 158)
+                self.held -= 1
+        self.held_takes = []
         self.emit(OP_RESET_ASSERT, hold)
         self.model.core_reset()
         self.cycle += GAP_AFTER_COMMAND
@@ -233,6 +249,7 @@
         self.emit(OP_WAIT_READY)
         if self.pending_init is not None:
             self.model.k = max(4, self.pending_init & 0xF)
+            self.model.freeze_all = self.pending_init >> 9 & 1
             self.model.start_sweep()
             self.pending_init = None
             self.refused_known = False
@@ -329,8 +346,9 @@
             cancelled = self.frame_offset(offset, race["phase"]) + WRITE_BACK > race["seen_from"]
         out = self.model.sample(race["base"] + offset, chan, ast, ref, sof, epoch, cancelled=cancelled)
         self.outputs.append((out, ast, check))
-        self.emit(OP_RACE_SAMPLE, offset, chan, (sof | epoch << 1, check, out.flag, 0, 0),
+        self.emit(OP_RACE_SAMPLE, offset, chan, (sof | epoch << 1 | out.held << 2, check, out.flag, 0, 0),
                   data=(pack(*ast), pack(*ref), pack(*out.value), 0))
+        self._count_held(out, race["base"] + offset)
         return out
 
     def idle_hclk(self, cycles):
@@ -1539,6 +1557,210 @@
                    % (completed + cancelled, completed, cancelled))
 
 
+# FREEZE_ALL, CONTROL bit 9, from release 1.5
+
+FREEZE_ALL = 0x200
+
+
+def counts_unheld(model, chan, ast, ref):
+    """FLOORED and NEGALPHA steps of the next sample of a channel if FREEZE_ALL were 0."""
+    saved = dict(rm.STATS)
+    trial = copy.deepcopy(model)
+    trial.freeze_all = 0
+    trial.sample((trial.last_grant or 0) + 100, chan, ast, ref)
+    rm.STATS.clear()
+    rm.STATS.update(saved)
+    return trial.floored - model.floored, trial.negalpha - model.negalpha
+
+
+def held_rounds(s, channels, count, reference):
+    """Send rounds 12 cycles apart while FREEZE_ALL is 1, and return the FLOORED and NEGALPHA steps that
+    the held samples would have made without it."""
+    assert s.model.freeze_all
+    floored = s.model.floored
+    negalpha = s.model.negalpha
+    would = [0, 0]
+    for _ in range(count):
+        for chan in channels:
+            ast, ref = s.random_pair(20000), reference()
+            steps = counts_unheld(s.model, chan, ast, ref)
+            out = s.sample(chan, ast, ref, delay=11)
+            if out.held:
+                would[0] += steps[0]
+                would[1] += steps[1]
+            assert not out.updated
+    assert s.model.floored == floored and s.model.negalpha == negalpha
+    return would
+
+
+def case_freeze_all():
+    s = Stream("freeze_all", seed=141)
+    start(s, delta=0x10000, k=8, floor=0x4000)
+    channels = [6, 47, 88, 129, 170, 211]
+    frozen, bypassed = 29, 252
+    everyone = channels + [frozen, bypassed]
+    freeze_word = rm.REG_FREEZE + 4 * (frozen >> 5)
+    bypass_word = rm.REG_BYPASS + 4 * (bypassed >> 5)
+    assert not s.write(freeze_word, 1 << (frozen & 31))
+    assert not s.write(bypass_word, 1 << (bypassed & 31))
+    s.read(rm.REG_CONTROL)
+
+    # fill the histories, with updates that floor
+    for _ in range(6):
+        for chan in everyone:
+            s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
+    s.read(rm.REG_FLOORED)
+    assert s.model.floored
+
+    # hold every channel from one write, the masks keeping their values
+    assert not s.write(rm.REG_CONTROL, FREEZE_ALL | 8)
+    s.read(rm.REG_CONTROL)
+    s.read(freeze_word)
+    s.read(bypass_word)
+    before = len(s.outputs)
+    would = held_rounds(s, everyone, 8, lambda: bursty_pair(s))
+    outs = [o for (o, a, c) in s.outputs[before:]]
+    assert all(o.flag and not o.held for o in outs if o.chan == bypassed)
+    assert all(o.filtered and not o.held for o in outs if o.chan == frozen)
+    assert all(o.held for o in outs if o.chan in channels)
+    assert would[0] > 0
+    s.notes.append("%d held samples would have floored" % would[0])
+    s.read(rm.REG_FLOORED)
+    s.read(rm.REG_NEGALPHA)
+    s.read(freeze_word)
+    s.read(bypass_word)
+
+    # writes to other registers leave the bit, with bit 9 of their data 0
+    assert not s.write(rm.REG_FREEZE + 12, 0)
+    assert not s.write(rm.REG_DELTA, 0x10000)
+    s.read(rm.REG_CONTROL)
+    held_rounds(s, everyone, 1, lambda: bursty_pair(s))
+
+    # every CONTROL write sets the bit with k, whatever the other bits
+    for data in (0xFFFFFEF6, 0x00000202):
+        assert not s.write(rm.REG_CONTROL, data)
+        s.read(rm.REG_CONTROL)
+        held_rounds(s, everyone, 1, lambda: bursty_pair(s))
+    assert not s.write(rm.REG_CONTROL, 0x0000000A)
+    s.read(rm.REG_CONTROL)
+    outs = rounds(s, everyone, 2, sof_first=False, random_data=20000)
+    assert all(o.updated for o in outs if o.chan in channels)
+
+    # a write elsewhere with bit 9 of its data 1 does not set the bit
+    assert not s.write(rm.REG_CONTROL, 8)
+    assert not s.write(rm.REG_BYPASS + 12, FREEZE_ALL)
+    s.read(rm.REG_CONTROL)
+    assert not s.write(rm.REG_BYPASS + 12, 0)
+    rounds(s, everyone, 1, sof_first=False, random_data=20000)
+    s.check_counters()
+    s.read(rm.REG_FLOORED)
+
+    race_freeze_all(s, channels[2], channels[:2])
+
+    # NEGALPHA held: a tiny DELTA, the reset FLOOR and a full-scale constant reference stop the second
+    # update after a sweep on a negative alpha. INIT without bit 9 clears the bit.
+    strong = (32767, 32767)
+    assert not s.write(rm.REG_DELTA, 0x100)
+    assert not s.write(rm.REG_FLOOR, rm.RESET_FLOOR)
+    assert not s.write(rm.REG_CONTROL, FREEZE_ALL | 8)
+    s.init_sweep()
+    s.read(rm.REG_CONTROL)
+    for _ in range(5):
+        for chan in channels:
+            s.sample(chan, s.random_pair(20000), strong, delay=11)
+    assert all(negative_next(s.model, chan, (0, 0), strong) for chan in channels)
+    negalpha = s.model.negalpha
+    assert not s.write(rm.REG_CONTROL, FREEZE_ALL | 8)
+    s.read(rm.REG_CONTROL)
+    would = held_rounds(s, channels, 4, lambda: strong)
+    assert would[1] == 4 * len(channels)
+    s.notes.append("%d held samples would have stopped on a negative alpha" % would[1])
+    s.read(rm.REG_NEGALPHA)
+    assert not s.write(rm.REG_CONTROL, 8)
+    for chan in channels:
+        s.sample(chan, s.random_pair(20000), strong, delay=11)
+    assert s.model.negalpha - negalpha == len(channels)
+    s.read(rm.REG_NEGALPHA)
+
+    # INIT written with bit 9: the sweep runs and the samples after it are held once their histories
+    # fill. FLOOR above DELTA would floor every update.
+    assert not s.write(rm.REG_DELTA, 0x10000)
+    assert not s.write(rm.REG_FLOOR, 0x40000)
+    assert not s.write(rm.REG_CONTROL, 0x100 | FREEZE_ALL | 8)
+    s.wait_ready()
+    s.read(rm.REG_CONTROL)
+    s.read(freeze_word)
+    outs = rounds(s, everyone, 4, sof_first=False, random_data=20000)
+    assert all(o.flag for o in outs if o.granted)
+    would = held_rounds(s, everyone, 6, lambda: bursty_pair(s))
+    assert would[0] > 0
+    s.notes.append("%d held samples after INIT with the bit would have floored" % would[0])
+    s.read(rm.REG_FLOORED)
+
+    # fabric reset alone while samples flow: the bit stays 1 and reads back in the first cycle after it
+    with s.background():
+        s.idle_hclk(5)
+        s.fabric_reset(hold=4)
+        s.read(rm.REG_CONTROL)
+    held_rounds(s, everyone, 3, lambda: bursty_pair(s))
+    s.join()
+    s.idle(rm.WINDOW)
+    s.fabric_reset(hold=2)
+    s.read(rm.REG_CONTROL)
+    s.read(bypass_word)
+    held_rounds(s, everyone, 2, lambda: bursty_pair(s))
+    s.check_counters()
+    s.read(rm.REG_FLOORED)
+
+    # core reset with held samples in flight, then an access in the first cycle after it
+    for chan in channels[:2]:
+        s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
+    s.idle(5)
+    s.core_reset(hold=12)
+    s.core_release()
+    s.read_expect(rm.REG_CONTROL, RESP_ERROR, mask=0, wait=WAIT_ZERO)
+    s.wait_ready()
+    s.read(rm.REG_CONTROL)
+    s.read(freeze_word)
+    s.read(bypass_word)
+    s.read(rm.REG_FLOORED)
+    assert s.model.freeze_all == 0 and s.model.floored == 0
+
+    # samples update and floor again after the reset
+    start(s, delta=0x10000, floor=0x4000)
+    outs = rounds(s, everyone, 8, sof_first=False, random_data=20000)
+    assert any(o.updated for o in outs) and not any(o.held for o in outs)
+    s.check_counters()
+    s.read(rm.REG_FLOORED)
+    assert s.model.floored
+    s.notes.append("%d samples held by FREEZE_ALL" % s.held)
+    return s
+
+
+def race_freeze_all(s, chan, others):
+    """A CONTROL write that sets or clears FREEZE_ALL at every edge from W - 8 to W + 8 against a sample
+    of one channel. Two other channels take samples 24 and 12 cycles earlier, so that their updates are
+    waiting or in flight at W. The next sample of the channel shows whether the raced one updated."""
+    seen = {}
+    for name, before, after in (("set", 0, FREEZE_ALL), ("cleared", FREEZE_ALL, 0)):
+        for offset in RACE_OFFSETS:
+            assert not s.write(rm.REG_CONTROL, before | s.model.k)
+            with s.race(rm.REG_CONTROL, after | s.model.k, RACE_OFFSETS[0] - 24):
+                for lead, other in zip((24, 12), others):
+                    out = s.race_sample(offset - lead, other, s.random_pair(20000), bursty_pair(s))
+                    assert out.held == bool(before)
+                out = s.race_sample(offset, chan, s.random_pair(20000), bursty_pair(s))
+            seen.setdefault(name, []).append("%+d %s" % (offset, "held" if out.held else "updated"))
+            s.sample(chan, s.random_pair(20000), bursty_pair(s))
+    for name, outcomes in seen.items():
+        s.notes.append("FREEZE_ALL %s raced against a sample: %s" % (name, ", ".join(outcomes)))
+    assert {"-1 updated", "+0 held"} <= set(seen["set"])
+    assert {"-1 held", "+0 updated"} <= set(seen["cleared"])
+    assert not s.write(rm.REG_CONTROL, s.model.k)
+    s.check_counters()
+    s.read(rm.REG_FLOORED)
+
+
 # LANES = 6: 192 channels at spacing 16, then a 256-channel stream at spacing 13
 
 def case_lanes6():
@@ -1600,6 +1822,7 @@
     "init": case_init,
     "forgetting": case_forgetting,
     "floor": case_floor,
+    "freeze_all": case_freeze_all,
     "lanes6": case_lanes6,
 }
 
--- a/model/rfi_model.py
+++ b/model/rfi_model.py
@@ -131,13 +131,14 @@
 class Output:
     """Expected east-port record of one sample."""
 
-    def __init__(self, chan, flag, value, granted, filtered, updated):
+    def __init__(self, chan, flag, value, granted, filtered, updated, held=False):
         self.chan = chan
         self.flag = flag
         self.value = value
         self.granted = granted
         self.filtered = filtered
         self.updated = updated
+        self.held = held
 
 
 class Slice:
@@ -155,6 +156,7 @@
 
     def core_reset(self):
         self.k = RESET_K
+        self.freeze_all = 0
         self.delta = RESET_DELTA
         self.floor = RESET_FLOOR
         self.banks = [[0] * 6, [0] * 6]
@@ -286,11 +288,12 @@
         bypass = (self.bypass[chan >> 5] >> (chan & 31)) & 1
         freeze = (self.freeze[chan >> 5] >> (chan & 31)) & 1
         filtered = fill == 4 and not bypass
-        updated = filtered and not freeze
+        updated = filtered and not freeze and not self.freeze_all
+        held = bool(filtered and not freeze and self.freeze_all and not cancelled)
 
         if filtered:
             error = self.filter(state, taps, ast)
-            out = Output(chan, 0, error, True, True, updated)
+            out = Output(chan, 0, error, True, True, updated, held)
         else:
             out = Output(chan, 1, ast, True, False, False)
         if cancelled:
@@ -409,7 +412,7 @@
 
     def read_core(self, addr):
         fixed = {
-            REG_CONTROL: self.k,
+            REG_CONTROL: self.k | self.freeze_all << 9,
             REG_STATUS: self.status(),
             REG_DELTA: self.delta,
             REG_FLOOR: self.floor,
@@ -447,6 +450,7 @@
             return True
         if addr == REG_CONTROL:
             self.k = max(4, data & 0xF)
+            self.freeze_all = data >> 9 & 1
             if data >> 8 & 1:
                 self.start_sweep()
             return False
--- a/tb/rfi_slice_tb.sv
+++ b/tb/rfi_slice_tb.sv
@@ -163,6 +163,8 @@
 
   logic [191:0] case_words [WORDS];
   string        test;
+  string        then_test;
+  string        case_name;
   string        cases;
   real          period_ns;
   int           errors;
@@ -210,6 +212,7 @@
   logic [31:0]  next_expect;
   logic         next_flag;
   logic [3:0]   next_check;
+  logic         next_held;
 
   // samples waiting for their output
   longint       queue_take [QUEUE];
@@ -218,6 +221,7 @@
   logic [31:0]  queue_expect [QUEUE];
   logic         queue_flag [QUEUE];
   logic [3:0]   queue_check [QUEUE];
+  logic         queue_held [QUEUE];
   logic [2:0]   queue_tags [QUEUE];
   int           queue_head;
   int           queue_count;
@@ -250,6 +254,14 @@
   int      floored_reads;
   logic [31:0] floored_last;
 
+  // samples held by FREEZE_ALL, as the case marks them, and the figures of the cases played
+  int      held_expected;
+  int      held_seen;
+  bit      floored_figure;
+  logic [31:0] floored_updates;
+  bit      held_figure;
+  int      freeze_all_held;
+
   // AHB response history for the protocol check
   logic    prev_readyout;
   logic    prev_resp;
@@ -347,6 +359,11 @@
                            queue_take[queue_head], queue_chan[queue_head], clean_chan, clean_flag,
                            $signed(clean_i), $signed(clean_q), queue_flag[queue_head],
                            $signed(queue_expect[queue_head][31:16]), $signed(queue_expect[queue_head][15:0])));
+          else if (queue_held[queue_head] && queue_flag[queue_head] !== 1'b0)
+            fail($sformatf("sample at cycle %0d channel %0d marked held with an unfiltered output",
+                           queue_take[queue_head], queue_chan[queue_head]));
+          else if (queue_held[queue_head])
+            held_seen++;
         end
         CHECK_INIT: begin
           if (!exact && !refused)
@@ -465,6 +482,7 @@
     queue_expect[tail] = next_expect;
     queue_flag[tail] = next_flag;
     queue_check[tail] = next_check;
+    queue_held[tail] = next_held;
     queue_tags[tail] = {in_recovery, in_power, in_sustained};
     queue_count++;
   endtask
@@ -660,6 +678,7 @@
     next_sof = word[156];
     next_epoch = word[157];
     next_check = word[155:152];
+    next_held = word[158];
     next_flag = word[148];
     next_ast = word[127:96];
     next_ref = word[95:64];
@@ -754,6 +773,7 @@
     next_sof = word[156];
     next_epoch = word[157];
     next_check = word[155:152];
+    next_held = word[158];
     next_flag = word[148];
     next_ast = word[127:96];
     next_ref = word[95:64];
@@ -872,19 +892,13 @@
       end
     end
     $display("%0d commands, %0d outputs checked, %0d clk cycles", commands, outputs_seen, cycle);
-    if (races > 0) begin
-      $display("%0d register writes raced against samples, %0d samples read in the cycle of the write",
-               races, races_same_cycle);
-      if (races_same_cycle == 0) begin
-        errors++;
-        $display("MISMATCH: no raced sample was read in the cycle of its write");
-      end
-    end
     if (outputs_seen > 0)
       $display("latency %0d to %0d cycles", latency_min, latency_max);
     if (errors == 0) begin
-      if (test == "floor" && floored_reads > 0)
-        $display("FIGURE floored_updates %0d", floored_last);
+      if (floored_figure)
+        $display("FIGURE floored_updates %0d", floored_updates);
+      if (held_figure)
+        $display("FIGURE freeze_all_held %0d", freeze_all_held);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
@@ -901,10 +915,6 @@
   endfunction
 
   initial begin
-    int          index;
-    int          words;
-    logic [191:0] word;
-
     // bench state
     errors = 0;
     commands = 0;
@@ -926,6 +936,7 @@
     next_expect = 32'd0;
     next_flag = 1'b0;
     next_check = 4'd0;
+    next_held = 1'b0;
     queue_head = 0;
     queue_count = 0;
     beamlet_prev1 = '0;
@@ -953,6 +964,12 @@
     background_busy = 1'b0;
     floored_reads = 0;
     floored_last = 32'd0;
+    held_expected = 0;
+    held_seen = 0;
+    floored_figure = 1'b0;
+    floored_updates = 32'd0;
+    held_figure = 1'b0;
+    freeze_all_held = 0;
     prev_readyout = 1'b1;
     prev_resp = 1'b0;
     fabric_reset_age = 0;
@@ -990,26 +1007,61 @@
     ahb_mastlock = 1'b0;
     ahb_wdata = 32'd0;
 
-    // load the case
+    // play the case, and a second one after a full reset if asked
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    if (!$value$plusargs("then=%s", then_test))
+      then_test = "";
     if (!$value$plusargs("cases=%s", cases))
       cases = "tests/cases";
-    $readmemh({cases, "/", test, ".hex"}, case_words);
+    play_case(test);
+    if (then_test != "") begin
+      clk_align();
+      rst_n = 1'b0;
+      ahb_resetn = 1'b0;
+      test_mode = 1'b0;
+      queue_count = 0;
+      reset_since_sample = 1'b1;
+      $display("clk cycle %0d: core and fabric resets asserted", cycle);
+      repeat (12) @(slot);
+      play_case(then_test);
+    end
+    finish_run();
+  end
+
+  // Load a case and run it from both resets asserted. The words are cleared first, since a missing
+  // file leaves the array as the case before filled it.
+  task automatic play_case(input string name);
+    int           index;
+    int           words;
+    logic [191:0] word;
+
+    case_name = name;
+    for (index = 0; index < WORDS; index++)
+      case_words[index] = '0;
+    $readmemh({cases, "/", name, ".hex"}, case_words);
     word = case_words[0];
     words = int'(word[183:168]);
     if (word[191:184] != OP_HEADER || word[127:96] != MAGIC || words < 2 || words > WORDS ||
         case_words[words - 1][191:184] != OP_END) begin
       $display("BENCH FAIL");
-      $error("%s/%s.hex is missing or damaged", cases, test);
+      $error("%s/%s.hex is missing or damaged", cases, name);
       $finish;
     end
-    $display("case %s: %0d commands, clk period %0.3f ns", test, words - 2, period_ns);
+    $display("case %s: %0d commands, clk period %0.3f ns", name, words - 2, period_ns);
     case (int'(word[95:64]))
       6: frame_length = 16;
       7: frame_length = 13;
       default: frame_length = 12;
     endcase
+    held_expected = int'(word[63:32]);
+    held_seen = 0;
+    races = 0;
+    races_same_cycle = 0;
+    floored_reads = 0;
+    floored_last = 32'd0;
+    hclk_aligned = 1'b0;
+    progress = cycle;
 
     // release the fabric reset, then the core reset
     repeat (3) @(negedge hclk);
@@ -1046,7 +1098,32 @@
     repeat (LATENCY + 4) @(slot);
     if (queue_count != 0)
       fail($sformatf("%0d samples without output", queue_count));
-    finish_run();
-  end
+    wait (!background_busy);
+
+    // report the raced writes and the held samples of the case
+    if (races > 0) begin
+      $display("%0d register writes raced against samples, %0d samples read in the cycle of the write",
+               races, races_same_cycle);
+      if (races_same_cycle == 0) begin
+        errors++;
+        $display("MISMATCH: no raced sample was read in the cycle of its write");
+      end
+    end
+    if (held_seen != held_expected) begin
+      errors++;
+      $display("MISMATCH: %0d outputs checked as held by FREEZE_ALL, the case marks %0d",
+               held_seen, held_expected);
+    end
+    if (name == "floor" && floored_reads > 0) begin
+      floored_figure = 1'b1;
+      floored_updates = floored_last;
+    end
+    if (name == "freeze_all") begin
+      $display("%0d samples held by FREEZE_ALL", held_seen);
+      held_figure = 1'b1;
+      freeze_all_held = held_seen;
+    end
+    $display("case %s: done at clk cycle %0d", name, cycle);
+  endtask
 
 endmodule
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,7 +13,8 @@
 the plusarg ``+test=NAME`` from the folder given by ``+cases=DIR``
 (``tests/cases`` by default). The bench runs from the project's root, so
 you point ``+cases`` at a copy of the cases that lies elsewhere, for
-example under ``build/``.
+example under ``build/``. With ``+then=NAME`` the bench plays a second
+case in the same run (see Bench runs).
 
 Cases
 -----
@@ -60,6 +61,15 @@
                  written back at ``W`` + 1 (counted) and ``W`` + 2 (cancelled), and
                  a core reset with a floored update in flight and a read of
                  ``FLOORED`` in the first cycle after it
+``freeze_all``   ``CONTROL`` bit 9 (``FREEZE_ALL``, release 1.5 on). Writes that
+                 set and clear it are raced against a sample of one channel from
+                 ``W`` - 8 to ``W`` + 8, with updates of two other channels in
+                 flight at ``W``. Held samples would floor or stop on a negative
+                 alpha, but ``FLOORED`` and ``NEGALPHA`` stay. The masks keep
+                 their values, and a bypassed channel stays bypassed. The case
+                 also writes ``INIT`` with the bit, changes ``k`` with and without
+                 it, and asserts a fabric reset and then a core reset while the
+                 bit is 1, with an access in the first cycle after each
 ``lanes6``       Design built with ``LANES`` = 6: 192 channels 16 cycles apart, then
                  a 256-channel stream 13 cycles apart, the spacing and window edges
 ================ ==================================================================
@@ -77,7 +87,8 @@
 191:184      Command code
 183:168      Count: idle cycles before a sample, cycles of an idle or a reset
 167:160      Channel of a sample, or the mark number
-159:156      Sample: bit 0 ``beam_sof``, bit 1 ``epoch``. Transfer: bit 0 write,
+159:156      Sample: bit 0 ``beam_sof``, bit 1 ``epoch``, bit 2 held by
+             ``FREEZE_ALL``. Transfer: bit 0 write,
              bit 1 ``ahb_sel`` low, bit 2 ``ahb_ready`` low in the address phase,
              bit 3 address phase in the last cycle of the transfer before.
              Fabric reset: bit 0 asserted at a ``clk`` edge. Test mode: bit 0
@@ -89,7 +100,8 @@
 139:128      Transfer: ``ahb_addr``
 127:96       Sample: astronomy I and Q. Transfer: write data. Mark: channel
 95:64        Sample: reference I and Q. Transfer: expected read data. Mark: threshold
-63:32        Sample: expected output I and Q. Transfer: second accepted read data
+63:32        Sample: expected output I and Q. Transfer: second accepted read data.
+             Header: count of the samples held by ``FREEZE_ALL``
 31:0         Transfer: mask of the compared read data bits
 ============ ====================================================================
 
@@ -120,3 +132,33 @@
 that follows the reset asserting. Otherwise it must end with its normal
 response, and a read with the expected data. Wait-state checks are 0
 (none), 1 (no wait state) and 2 (at least one).
+
+A sample is marked held when the model takes it with ``FREEZE_ALL`` at
+1, its channel's ``FREEZE`` and ``BYPASS`` bits at 0 and a full history,
+so that only the bit keeps it from updating. The generator takes the
+mark back from a sample whose output a core reset cuts. The bench counts
+the held samples whose outputs it checked exactly and fails the case
+when the count differs from the header's. It prints the count as
+``FIGURE freeze_all_held`` for the ``freeze_all`` case.
+
+Bench runs
+----------
+
+The bench runs are the ``plusargs`` of ``design.json``, and the sign-off
+accepts twelve at most. Release 1.4 uses all twelve, one for each case
+but ``lanes6``, so release 1.5 plays ``freeze_all`` in the run of
+``floor``::
+
+    +test=floor +then=freeze_all
+
+After the last output of ``floor`` has left, the bench asserts the core
+and fabric resets together and waits 12 ``clk`` cycles. It then loads
+``freeze_all.hex`` and releases both resets as at the start of a run.
+The core reset clears every register and counter, and the sweep after it
+writes every SRAM word, so all that the second case can observe starts as
+in a run of its own. ``floor`` was chosen because both cases are about
+updates that are held or not counted, and because it is one of the short
+runs. Each case's file, race accounting and held count are checked on
+their own. The run prints ``FIGURE floored_updates`` from ``floor`` and
+``FIGURE freeze_all_held`` from ``freeze_all``, and prints either only
+when the whole run passes.
