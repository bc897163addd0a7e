r39: first sign-off of release 1.9, over the derivative's cell, skew and power targets
======================================================================================

From a clean checkout of commit f3fc0bb, all three configurations side
by side, four jobs each, in 60 minutes:

.. code-block:: text

   make signoff-all SIGNOFF_RECORD=--record THREADS=4

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_sram512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative passed every check of the sign-off command for the first
time, the locked run ``init`` and the gate-level, coverage and mutant
checks among them, and the ECO's buffer in front of ``u_pmat1``'s
``A_MEN`` (run r38) kept the electrical check clean. The base's final
DEF was again byte for byte that of run r30 (sha256 47b02de6...), with
every figure of run r36. Its own checks then failed on three of the
derivative's targets:

.. code-block:: text

   clock: clk sinks 6716 insertion_ns 2.292 skew_ns 0.651 earliest u_pmat0.u_macro/A_CLK latest u_hist.rdata[40]$_DFF_P_/CLK
   clock: FAIL clk skew 0.651 ns over 0.600
   FAIL utilization: 54.4% of a 2.719 mm2 core (cells 879681 um2, macros 600410 um2, 0 unplaced), target 52% +/- 2.0% on the routed layout

and the sign-off's power, 59.65 mW, is over the derivative's 58.5 mW,
with 52,517 placed cells without spares against 51,500 and 879,681 um2
against 870,000.

Cause
-----

The flow's ECO ended its first round at +0.185 ns of setup, under the
0.2 ns at which the rounds stop, so a second round repaired every path
toward the 0.3 ns margin. It added 1,578 buffers and resized 1,758
cells, and because it routes again every net of a touched cell, it
rerouted the clock nets of 3,363 cells. Against run r36 the repair
buffers rose from 5,267 to 6,915 (1.33 mW more), the registers' spread
from 0.479 to 0.609 ns and the insertion delay from 1.932 to 2.292 ns.
The SRAMs took 9.25 mW against 8.83, because every granted sample that
was not updated read and wrote its matrix, and at the workload that is
the first four samples of every channel.

=================================== ============ ============ =============
Class (mW)                          r36 (1.8)    r39          Change
=================================== ============ ============ =============
Flip-flops and lockup latches       25.22        25.28        +0.06
Clock tree                          6.69         6.89         +0.20
Logic                               10.79        10.71        -0.08
Repair buffers                      4.52         5.85         +1.33
SRAMs                               8.83         9.25         +0.42
Total                               57.74        59.65        +1.91
=================================== ============ ============ =============

Fix
---

The derivative's ECO rounds now stop at 0.15 ns of setup, since its
target is +0.1 ns and the sign-off reads the flow's figure or more
(commit 500068b), and a sample that is not updated writes its matrix
back only when its state read found the mark, which after a sweep is
each channel's first sample alone (commit 3729dfa). Run r40 is the
sign-off with both.

Figures of the derivative in this run: setup +0.254 ns, hold +0.086 ns,
IR drop and current density within limits, rules report 0/0/0, 100% of
lines and 99.7% of branches, mutants 93.3% (all) and 85.0% (control)
with the survivor ``w_update`` stuck at 1 that run r36 also met.
