r15: sign-off of release 1.3
============================

``make signoff SIGNOFF_RECORD=--record THREADS=8`` ran on a clean
checkout of commit ef7a21b and took 34 minutes. It rebuilt the routed
database of release 1.2, whose DEF equals run r12's, then the ECO of run
r14 on it, whose DEF equals the one of r14's final stage. Both sign-off
runs ran side by side and gave SIGNOFF PASS, and every own check on the
ECO layout and the views passed:

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 171 s
   PASS  slack        42 of 42 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1676 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rfi_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   rules: all three counts are zero
   clock: clk sinks 6582 insertion_ns 1.717 skew_ns 0.392
   current: every segment within the technology's DC current limit
   equiv-eco1: the ECO database's netlist is equal to the synthesized one
   SCAN PASS
   XCHECK PASS
   PASS utilization: 53.4% of a 2.985 mm2 core (cells 847784 um2, macros 745444 um2, 0 unplaced), target 52% +/- 2%
   PASS scan: 8 chains of 829 to 845 flip-flops, 6671 in all
   eco1-views: rfi_slice.lef equals release 1.2's
   eco1-views: rfi_slice_pins.csv equals release 1.2's
   signoff: sign-off runs, own checks and views passed

The record option wrote the rows of both configurations to
``runs/signoff.csv``. The rows of ``rfi_slice`` equal those of run r12.

Frozen figures
--------------

The sign-off's frozen check compares the ECO's DEF with the routed DEF
of release 1.2. It found no change of ports, pins, pin order, outline or
placement, and no change of the clock tree beyond the six leaf buffers
and the 33 register clock pins that ``[frozen]`` names.

============================ ======
Figure                       r15
============================ ======
Cells added                  502
Cells removed                0
Cells resized                0
Cells moved                  0
Nets routed again            1,817
============================ ======

Before and after
----------------

Cell counts come from ``make census`` and ``make repair-causes`` on the
ECO's DEF, the rest from the sign-off runs and the own checks.

===================================== ======================= =======================
Figure                                r12 (release 1.2)       r15 (release 1.3)
===================================== ======================= =======================
Placed cells                          50,361                  50,863
Logic                                 34,015                  34,427
Flip-flops                            6,638                   6,671
Clock tree buffers and inverters      1,149                   1,155
Hold delay cells (on ``A_DIN``)       1,319 (763)             1,328 (763)
Repair buffers (on ``scan_en``)       6,294 (1,183)           6,336 (1,183)
Cell area                             841,114 um2             847,784 um2
Utilization, routed                   --                      53.4%
Wirelength                            3.92 m                  3.98 m
Setup, worst mode and corner          +0.515 ns               +0.270 ns
Hold, worst mode and corner           +0.074 ns               +0.074 ns
Clock skew, ``clk``, all sinks        0.384 ns                0.392 ns
Insertion delay, ``clk``              1.707 ns                1.717 ns
Static IR drop, worst rail            0.40%                   0.40%
Current density, worst segment        48% of the limit        48% of the limit
Power at the workload                 58.5 mW                 58.9 mW
Rules report, three counts            0, 0, 0                 0, 0, 0
DRC                                   0                       0
===================================== ======================= =======================

The worst setup path of the block is now the floor comparator into
``floor_event``. Every start path keeps the slack it had, since the
ECO repaired only its own paths, to 0.4 ns in the stage's timer. The
worst drop is the same beam input register as in r12 (4.75 mV on VSS)
and the worst current density is the same Metal1 VSS rail at the west
edge (47.5% of the limit). The ECO adds 0.4 mW at the workload.

New logic's worst paths
-----------------------

``make eco1-paths`` times the ECO database in each mode at the slow and
fast corners with the stage's own extraction. It reports the worst path
into the 33 new registers, out of them, and into the 33 result registers
behind the patched read path:

========== ====== =========================== ========== ======================================================================
Mode       Corner Check                       Slack (ns) Path
========== ====== =========================== ========== ======================================================================
func       slow   setup into new registers    +0.487     ``g_quot[0].g_held.quotient[24]`` to ``floor_event``
func       slow   setup from new registers    +0.872     ``floor_event`` to ``floored[31]``
func       slow   setup into the read path    +0.758     ``u_ahb_bridge.held_word[3]`` to ``result_rdata[30]``
func       fast   hold into new registers     +0.138     ``neg_alpha[11]`` to ``floored[0]`` (scan input)
func       fast   hold from new registers     +0.157     ``floored[19]`` to ``samples[21]`` (scan input)
func       fast   hold into the read path     +0.124     ``core_ready_flag`` to ``result_rdata[3]`` (scan input)
shift      slow   setup into new registers    +25.863    ``rst_n`` to ``floor_event`` (reset pin)
shift      slow   setup into the read path    +0.758     ``u_ahb_bridge.held_word[3]`` to ``result_rdata[30]``
shift      fast   hold into new registers     +0.138     ``neg_alpha[11]`` to ``floored[0]`` (scan input)
shift      fast   hold into the read path     +0.124     ``core_ready_flag`` to ``result_rdata[3]`` (scan input)
========== ====== =========================== ========== ======================================================================

The sign-off reads the comparator path at +0.270 ns, 0.22 ns below the
stage's timer, because its maximum-RC extraction weighs the long wires of
the comparator more (run r14). Every hold path of the new logic is a
scan path, and the tightest, +0.124 ns, is above the block's worst hold
of +0.074 ns, which is a start path.

Not run
-------

The mutant and coverage figures come from the ECO's sign-off run: 29 of
30 over all modules (28 of 30 with the ECO's bench alone), 20 of 20 in
control logic, and 100% of lines and branches of the patched RTL. DRC
ran without the density rules, and the SRAMs are black boxes in DRC and
LVS, as in the earlier releases.
