r33: trials that decided the derivative's clock and routing figures
====================================================================

These trials took the derivative from its first placement (run r32) to a
routed layout that keeps both the read paths and the skew. Placement and
every stage before it are those of r32. Each trial ran the flow to the
routed database with four threads, then ``make clock-report`` and the
sign-off run's ``slack`` and ``electrical`` checks on it. The figures of
trial 4 are also those of the sign-off run r34, which rebuilt the same
layout from commit 8766739.

Read registers' lag against skew
--------------------------------

The clock step delays each SRAM's pin registers behind that SRAM's clock
pin (the specification, Derivative on four 512x64 SRAMs, Read path).
Read-path slack is the flow's routed figure, which sign-off matched
within 0.01 ns. Times are in ns:

====== =============================== ============= ============= ========= ========= ==========
Trial  Lag asked, gate                 Routed lag    Read paths    Skew      Spread    Insertion
====== =============================== ============= ============= ========= ========= ==========
1      0.45, normal tree (r32's code)  0.46 to 0.61  +0.29         0.674     0.573     2.043
2      0.30, on the SRAM's branch      0.37 to 0.42  +0.198        0.540     0.424     1.923
3      0.26, on the SRAM's branch      0.30 to 0.41  +0.155        0.526     --        --
4      0.30, as 2, capacitance 12%     0.36 to 0.46  +0.194 (wgt)  0.545     0.433     1.922
====== =============================== ============= ============= ========= ========= ==========

.. code-block:: text

   clock: clk sinks 6695 insertion_ns 1.922 skew_ns 0.545 earliest u_pmat0.u_macro/A_CLK latest u_pmat1.rdata[0]$_DFF_P_/CLK
   clock: clk registers 6691 spread_ns 0.433 mean_ns 1.650 macros 4 lead_ns 0.164 to 0.274
   clock: every clock within skew 0.6 ns and insertion delay 2.7 ns

Trial 1 kept the read paths but broke the skew: the latest read registers
came 0.674 ns after the earliest SRAM clock pin. The skew is that lag
plus the spread of the four SRAM clocks, so lowering the SRAM lead does
not help. Trial 2 hangs each pin-register gate on its SRAM's own clock
branch, so that the two clocks share all but their last stages and the
derates take less of the read path: the read paths keep about the lag
less 0.16 ns, where they kept the lag less 0.17 to 0.24 ns before.
Trial 3 showed how little room is left below 0.30 ns. Moving the SRAM
gates to bring their four clocks closer together (0.11 ns apart) found
no free tree net within 200 um that lands within 0.2 ns of the target,
and resizing the delay buffers gained 0.003 ns, so both were dropped.
The first-word registers stay on the normal tree: the pin to first-word
paths keep +3.7 ns of setup and +0.34 ns of hold, and every path out of
the pin registers +0.46 ns of setup (the matrix half ``u_pmat1`` into
lane 7) and +0.50 ns of hold.

The first full sign-off run on trial 2 failed ``electrical`` on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew19507/X 302.4 fF (at most 300)

The driver is the beamlet hop across the center band. Sign-off takes the
slow corner's capacitance as 1.12 times the nominal, and the flow
repaired to a 10% margin. Trial 4 repairs the derivative to 12% and
passes. The base keeps its 10%, and its final DEF is unchanged.

Worst paths and routing
-----------------------

At global route the worst paths of trial 4 are the reads of ``u_pmat1``
into its pin registers (+0.17 ns by the estimates). On the routed layout
before the last repair round they are lane 0's product stage (+0.05 ns),
which the round takes to +0.200 ns, and the reads keep +0.194 ns
(``u_wgt``) to +0.261 ns (``u_pmat0``). Global route of trial 4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal1          178003         11252            6.32%             0 /  0 /  0
   Metal2          493303         87181           17.67%             0 /  0 /  0
   Metal3          625859        136753           21.85%             0 /  0 /  0
   Metal4          575318        110816           19.26%             0 /  0 /  0
   Metal5          686550        154762           22.54%             0 /  0 /  0
   Total          2559033        500764           19.57%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1238.4, 950.4) (1267.2, 979.2) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The only gcells near full stand at the east end of the center band, at
the mouth of the east SRAMs' pin strips, and no gcell is over. The
routed layout is drawn in ``doc/layout_sram512.png``.

Not settled here
----------------

Power at the workload is 64.60 mW on trial 4 against a target of 58.5
mW. The four 512x64 SRAMs take 8.83 mW, against 3.54 mW for the base's
eight 256x64, and every other class lies within 1.1 mW of the base's.
No trial changed it (run r34).
