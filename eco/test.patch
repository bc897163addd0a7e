diff --git a/design.json b/design.json
index 3fe9c0b..d7f1aa5 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=negalpha",
       "+test=registers",
       "+test=init",
-      "+test=forgetting"
+      "+test=forgetting",
+      "+test=floor"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e15f6b0..8a6a066 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1074,7 +1074,7 @@ def case_registers():
 
     # reset values
     mapped = ([rm.REG_ID, rm.REG_BRIDGE, rm.REG_CONTROL, rm.REG_STATUS, rm.REG_DELTA, rm.REG_FLOOR,
-               rm.REG_CHANNELS, rm.REG_SAMPLES, rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA]
+               rm.REG_CHANNELS, rm.REG_SAMPLES, rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA, rm.REG_FLOORED]
               + list(range(rm.REG_BANK0, rm.REG_BANK0 + 0x1C, 4)) + list(range(rm.REG_BANK1, rm.REG_BANK1 + 0x1C, 4))
               + list(range(rm.REG_BYPASS, rm.REG_FREEZE + 0x20, 4)))
     for addr in mapped:
@@ -1101,12 +1101,12 @@ def case_registers():
     s.read(rm.REG_STATUS)
 
     # unmapped addresses and read-only registers
-    for addr in (0x008, 0x00C, 0x024, 0x028, 0x02C, 0x040, 0x0FC, 0x11C, 0x13C, 0x140, 0x1FC, 0x240,
+    for addr in (0x008, 0x00C, 0x024, 0x028, 0x02C, 0x044, 0x0FC, 0x11C, 0x13C, 0x140, 0x1FC, 0x240,
                  0x800, 0xFFC):
         assert s.write(addr, 0xFFFFFFFF)
         s.read(addr)
     for addr in (rm.REG_ID, rm.REG_BRIDGE, rm.REG_STATUS, rm.REG_CHANNELS, rm.REG_SAMPLES,
-                 rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA):
+                 rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA, rm.REG_FLOORED):
         assert s.write(addr, 0x00000001)
         s.read(addr)
 
@@ -1165,6 +1165,7 @@ def case_registers():
     # counters after traffic
     rounds(s, [0, 255], 3, random_data=1000, spacing=[40, 12])
     s.check_counters()
+    s.read(rm.REG_FLOORED)
     s.read(rm.REG_CHANNELS)
     return s
 
@@ -1374,6 +1375,170 @@ def case_forgetting():
     return s
 
 
+# diagonal floor and the FLOORED counter
+
+FLOOR_PATTERNS = ("0", "1", "2", "01", "02", "12", "012")
+
+
+def floors_next(model, chan, ast, ref):
+    """True when the next sample of a channel, with its mask bits cleared, would floor a diagonal term."""
+    saved = dict(rm.STATS)
+    trial = copy.deepcopy(model)
+    trial.bypass = [0] * 8
+    trial.freeze = [0] * 8
+    before = trial.floored
+    trial.sample((trial.last_grant or 0) + 100, chan, ast, ref)
+    rm.STATS.clear()
+    rm.STATS.update(saved)
+    return trial.floored > before
+
+
+def bursty_pair(s):
+    return s.random_pair(s.rng.choice([30000, 3000, 300, 30]))
+
+
+def case_floor():
+    s = Stream("floor", seed=131)
+    start(s, delta=0x10000, k=8, floor=0x4000)
+    s.read(rm.REG_FLOORED)
+    channels = [6, 47, 88, 129, 170, 211]
+    frozen, bypassed = 29, 252
+    assert not s.write(rm.REG_FREEZE + 4 * (frozen >> 5), 1 << (frozen & 31))
+    assert not s.write(rm.REG_BYPASS + 4 * (bypassed >> 5), 1 << (bypassed & 31))
+
+    # references that jump between four levels, so that one, two or three terms reach the floor
+    rm.STATS.clear()
+    masked = 0
+    for r in range(96):
+        for chan in channels + [frozen, bypassed]:
+            ast, ref = s.random_pair(20000), bursty_pair(s)
+            if chan in (frozen, bypassed) and s.model.chan_state[chan].fill == 4:
+                masked += floors_next(s.model, chan, ast, ref)
+            s.sample(chan, ast, ref, delay=11)
+        if r % 4 == 3:
+            s.read(rm.REG_FLOORED)
+    s.check_counters()
+    stats = s.stats()
+    s.notes.append("%d of %d updates floored, %d with a term left at the floor, %d masked samples would have"
+                   % (stats["floor"], stats["update"], stats.get("floor_equal", 0), masked))
+    s.notes.append("floored terms: " + ", ".join("%s %d" % (p, stats.get("floor_terms_" + p, 0))
+                                                  for p in FLOOR_PATTERNS))
+    assert all(stats.get("floor_terms_" + p) for p in FLOOR_PATTERNS)
+    assert stats["update"] > stats["floor"] and stats.get("floor_equal") and masked
+    assert s.model.floored >= 256
+
+    # a read while the masked channels take samples, then a refused write
+    s.idle(64)
+    floored = s.model.floored
+    with s.background():
+        s.read(rm.REG_FLOORED)
+    for _ in range(4):
+        for chan in (frozen, bypassed):
+            s.sample(chan, s.random_pair(20000), s.random_pair(30000), delay=35)
+    s.join()
+    assert s.model.floored == floored
+    assert s.write(rm.REG_FLOORED, 0)
+    assert s.write(rm.REG_FLOORED, 0xFFFFFFFF)
+    s.read(rm.REG_FLOORED)
+
+    # FLOOR far above the settled diagonal, so that every update floors and the count passes 2^11
+    assert not s.write(rm.REG_FLOOR, 0x40000)
+    for r in range(300):
+        for chan in channels:
+            s.sample(chan, s.random_pair(20000), s.random_pair(30000), delay=11)
+        if r % 8 == 7:
+            s.read(rm.REG_FLOORED)
+    s.read(rm.REG_FLOORED)
+    assert s.model.floored >= 2048 + 96
+
+    # DELTA below FLOOR: a full-scale constant reference floors twice, then stops on a negative alpha
+    assert not s.write(rm.REG_DELTA, 0x40)
+    assert not s.write(rm.REG_FLOOR, 0x80)
+    s.init_sweep()
+    s.read(rm.REG_FLOORED)
+    strong = (32767, 32767)
+    negalpha = s.model.negalpha
+    for _ in range(12):
+        for chan in channels:
+            ref = strong if chan in channels[:2] else bursty_pair(s)
+            s.sample(chan, s.random_pair(20000), ref, delay=11)
+    s.read(rm.REG_FLOORED)
+    s.read(rm.REG_NEGALPHA)
+    assert s.model.negalpha - negalpha >= 4
+
+    race_floor(s)
+
+    # core reset with a floored update in flight, then a read in the first cycle after it
+    for _ in range(5):
+        for chan in channels:
+            s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
+    assert floors_next(s.model, channels[0], (100, 100), strong)
+    s.sample(channels[0], (100, 100), strong, delay=11)
+    s.idle(5)
+    s.core_reset(hold=12)
+    s.core_release()
+    assert s.model.ahb_read(rm.REG_FLOORED)[0]
+    s.read_expect(rm.REG_FLOORED, RESP_ERROR, mask=0, wait=WAIT_ZERO)
+    s.wait_ready()
+    s.read(rm.REG_FLOORED)
+    assert s.model.floored == 0
+
+    # count again from zero
+    start(s, delta=0x10000, floor=0x4000)
+    for r in range(12):
+        for chan in channels:
+            s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
+        if r % 4 == 3:
+            s.read(rm.REG_FLOORED)
+    s.check_counters()
+    s.read(rm.REG_FLOORED)
+    assert s.model.floored
+    s.notes.append("FLOORED read back as %d at the end" % s.model.floored)
+    return s
+
+
+def race_floor(s):
+    """INIT at W against first updates after a sweep, each of which floors all three terms.
+
+    The first update of each race writes back at W + 36 - sigma, so it is counted for sigma 35 (W + 1)
+    and cancelled for sigma 34 (W + 2). The other three are cancelled.
+    """
+    channels = [8, 72, 136, 200, 24, 88]
+    completed = 0
+    cancelled = 0
+    s.init_sweep()
+    for arrival in (0, 7):
+        for sigma in (34, 35):
+            for _ in range(4):
+                for chan in channels:
+                    s.sample(chan, s.random_pair(20000), s.random_pair(30000), delay=11)
+            first = -8 - arrival - sigma
+            phase = (-arrival - first - FIRST_GRANT) % s.model.ii
+            floored = s.model.floored
+            done = 0
+            with s.race(rm.REG_CONTROL, 0x100 | s.model.k, first, phase=phase, seen_from=1):
+                for index, chan in enumerate(channels[:4]):
+                    offset = first + 12 * index
+                    ast, ref = s.random_pair(20000), s.random_pair(30000)
+                    assert floors_next(s.model, chan, ast, ref)
+                    frame = s.frame_offset(offset, phase)
+                    assert frame - offset - FIRST_GRANT == arrival
+                    assert s.race_sample(offset, chan, ast, ref).granted
+                    if frame + WRITE_BACK <= 1:
+                        done += 1
+                    else:
+                        cancelled += 1
+                s.race_sample(max(-1, offset + 1), channels[4], s.random_pair(20000), s.random_pair(30000))
+                s.race_sample(max(0, offset + 2), channels[5], s.random_pair(20000), s.random_pair(30000))
+                assert not s.race_sample(max(1, offset + 3), 250, s.random_pair(20000), s.random_pair(30000)).granted
+            s.wait_ready()
+            assert s.model.floored - floored == done == int(sigma >= 35)
+            completed += done
+            s.read(rm.REG_FLOORED)
+    s.notes.append("INIT against %d floored updates: %d completed, %d cancelled"
+                   % (completed + cancelled, completed, cancelled))
+
+
 # LANES = 6: 192 channels at spacing 16, then a 256-channel stream at spacing 13
 
 def case_lanes6():
@@ -1434,6 +1599,7 @@ CASES = {
     "registers": case_registers,
     "init": case_init,
     "forgetting": case_forgetting,
+    "floor": case_floor,
     "lanes6": case_lanes6,
 }
 
diff --git a/model/rfi_model.py b/model/rfi_model.py
index b8230d2..3cd05ba 100644
--- a/model/rfi_model.py
+++ b/model/rfi_model.py
@@ -22,6 +22,7 @@ REG_SAMPLES = 0x030
 REG_REFUSED = 0x034
 REG_SKIPPED = 0x038
 REG_NEGALPHA = 0x03C
+REG_FLOORED = 0x040
 REG_BANK0 = 0x100
 REG_BANK1 = 0x120
 REG_BYPASS = 0x200
@@ -166,6 +167,7 @@ class Slice:
         self.refused = 0
         self.skipped = 0
         self.negalpha = 0
+        self.floored = 0
         self.tau = 0
         self.dtau = 0
         self.phi = 0
@@ -372,8 +374,13 @@ class Slice:
         else:
             divide = lambda t: lambda_division(t, self.k)
         diag = [sat(divide(t), 24, "matrix_saturated") for t in t_diag]
-        if min(diag) < self.floor:
+        below = "".join(str(i) for i in range(TAPS) if diag[i] < self.floor)
+        if below:
             count("floor")
+            count("floor_terms_" + below)
+            self.floored = (self.floored + 1) & MASK32
+        elif self.floor in diag:
+            count("floor_equal")
         state.diag = [max(value, self.floor) for value in diag]
         state.offd = {key: (sat(divide(t[0]), 24, "matrix_saturated"), sat(divide(t[1]), 24, "matrix_saturated"))
                       for key, t in t_offd.items()}
@@ -411,6 +418,7 @@ class Slice:
             REG_REFUSED: self.refused,
             REG_SKIPPED: self.skipped,
             REG_NEGALPHA: self.negalpha,
+            REG_FLOORED: self.floored,
         }
         if addr in fixed:
             return fixed[addr]
diff --git a/tb/rfi_slice_tb.sv b/tb/rfi_slice_tb.sv
index 72f9b5f..341c7bd 100644
--- a/tb/rfi_slice_tb.sv
+++ b/tb/rfi_slice_tb.sv
@@ -163,6 +163,7 @@ module rfi_slice_bench (
 
   logic [191:0] case_words [WORDS];
   string        test;
+  string        cases;
   real          period_ns;
   int           errors;
   int           commands;
@@ -246,6 +247,8 @@ module rfi_slice_bench (
   int      init_granted;
   int      init_refused;
   bit      background_busy;
+  int      floored_reads;
+  logic [31:0] floored_last;
 
   // AHB response history for the protocol check
   logic    prev_readyout;
@@ -609,6 +612,10 @@ module rfi_slice_bench (
                      cut ? $sformatf(" (core reset %0.1f ns before the response)", cut_lead_ns) : ""));
     if (!write && !error && (rdata & mask) !== (expected & mask) && (rdata & mask) !== (alternative & mask))
       fail($sformatf("AHB read at 0x%03h: %08h, expected %08h", word[139:128], rdata, expected & mask));
+    if (!write && !error && word[139:128] == 12'h040) begin
+      floored_reads++;
+      floored_last = rdata;
+    end
     if (wait_rule == WAIT_ZERO && waits != 0)
       fail($sformatf("AHB transfer at 0x%03h: %0d wait states, expected none", word[139:128], waits));
     if (!error && wait_rule == WAIT_SOME && waits == 0)
@@ -876,6 +883,8 @@ module rfi_slice_bench (
     if (outputs_seen > 0)
       $display("latency %0d to %0d cycles", latency_min, latency_max);
     if (errors == 0) begin
+      if (test == "floor" && floored_reads > 0)
+        $display("FIGURE floored_updates %0d", floored_last);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
@@ -942,6 +951,8 @@ module rfi_slice_bench (
     init_granted = 0;
     init_refused = 0;
     background_busy = 1'b0;
+    floored_reads = 0;
+    floored_last = 32'd0;
     prev_readyout = 1'b1;
     prev_resp = 1'b0;
     fabric_reset_age = 0;
@@ -982,13 +993,15 @@ module rfi_slice_bench (
     // load the case
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({"tests/cases/", test, ".hex"}, case_words);
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    $readmemh({cases, "/", test, ".hex"}, case_words);
     word = case_words[0];
     words = int'(word[183:168]);
     if (word[191:184] != OP_HEADER || word[127:96] != MAGIC || words < 2 || words > WORDS ||
         case_words[words - 1][191:184] != OP_END) begin
       $display("BENCH FAIL");
-      $error("tests/cases/%s.hex is missing or damaged", test);
+      $error("%s/%s.hex is missing or damaged", cases, test);
       $finish;
     end
     $display("case %s: %0d commands, clk period %0.3f ns", test, words - 2, period_ns);
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
index 857ae99..2ae1732 100644
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -316,7 +316,8 @@ module xcheck_tb;
     expect_read(12'h018, 32'h0010_0000, 1'b0);
     expect_write(12'h200, 32'h0000_0004, 1'b0);
     expect_read(12'h200, 32'h0000_0004, 1'b0);
-    expect_read(12'h040, 32'h0000_0000, 1'b1);
+    expect_read(12'h040, 32'h0000_0000, 1'b0);
+    expect_read(12'h044, 32'h0000_0000, 1'b1);
     expect_write(12'h000, 32'h0000_0000, 1'b1);
 
     // Samples, then their outputs
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index a770bc0..a5befb8 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,7 +10,10 @@ hand. They are written by the reference model of the slice with::
 or ``make bench-cases``. The generator is seeded, so the files only change
 when the model or the generator changes, and you must commit them together
 with it. The testbench (``tb/rfi_slice_tb.sv``) reads ``NAME.hex`` for
-the plusarg ``+test=NAME``.
+the plusarg ``+test=NAME`` from the folder given by ``+cases=DIR``
+(``tests/cases`` by default). The bench runs from the project's root, so
+you point ``+cases`` at a copy of the cases that lies elsewhere, for
+example under ``build/``.
 
 Cases
 -----
@@ -48,6 +51,15 @@ Case             Contents
                  diagonal floor, rotation overflow, first updates at the rounding
                  edges of the reciprocal's Newton step, ``DELTA`` with bit 23
                  written and ``FLOOR`` of 2^22 and above
+``floor``        ``FLOOR`` between the levels of references that jump by factors
+                 of ten, so that updates floor one, two or three terms or none, and
+                 one leaves a term equal to ``FLOOR``. Frozen and bypassed
+                 channels, ``FLOORED`` read between rounds and once while samples
+                 flow, writes to it refused, ``DELTA`` below ``FLOOR`` up to
+                 negative alphas, ``INIT`` at ``W`` raced against floored updates
+                 written back at ``W`` + 1 (counted) and ``W`` + 2 (cancelled), and
+                 a core reset with a floored update in flight and a read of
+                 ``FLOORED`` in the first cycle after it
 ``lanes6``       Design built with ``LANES`` = 6: 192 channels 16 cycles apart, then
                  a 256-channel stream 13 cycles apart, the spacing and window edges
 ================ ==================================================================
diff --git a/tests/cases/registers.hex b/tests/cases/registers.hex
index e7d04da..c9c9c4c 100644
--- a/tests/cases/registers.hex
+++ b/tests/cases/registers.hex
@@ -1,4 +1,4 @@
-0f00fd000000000052464943000000080000000000000000
+0f0101000000000052464943000000080000000000000000
 0300000000122004000000000000000000000000ffffffff
 0300000000122000000000005246493152464931ffffffff
 030000000102201000000000000000000000000000000000
@@ -17,6 +17,7 @@
 0300000000222034000000000000000000000000ffffffff
 0300000000222038000000000000000000000000ffffffff
 030000000022203c000000000000000000000000ffffffff
+0300000000222040000000000000000000000000ffffffff
 0300000000222100000000000000000000000000ffffffff
 0300000000222104000000000000000000000000ffffffff
 0300000000222108000000000000000000000000ffffffff
@@ -144,8 +145,8 @@
 030000000102202800000000000000000000000000000000
 030000001102202cffffffff000000000000000000000000
 030000000102202c00000000000000000000000000000000
-0300000011022040ffffffff000000000000000000000000
-030000000102204000000000000000000000000000000000
+0300000011022044ffffffff000000000000000000000000
+030000000102204400000000000000000000000000000000
 03000000110220fcffffffff000000000000000000000000
 03000000010220fc00000000000000000000000000000000
 030000001102211cffffffff000000000000000000000000
@@ -178,6 +179,8 @@
 0300000000222038000000000000000000000000ffffffff
 030000001102203c00000001000000000000000000000000
 030000000022203c000000000000000000000000ffffffff
+030000001102204000000001000000000000000000000000
+0300000000222040000000000000000000000000ffffffff
 030000001102210400001234000000000000000000000000
 030000001102211800000001000000000000000000000000
 0300000000222104000000000000000000000000ffffffff
@@ -249,5 +252,6 @@
 0300000000222038000000000000000000000000ffffffff
 030000000022203c000000000000000000000000ffffffff
 030000000022201400000000000c0804000c0804ffffffff
+0300000000222040000000000000000000000000ffffffff
 0300000000222020000000000000010000000100ffffffff
 000000000000000000000000000000000000000000000000
