r23: sign-off of release 1.5, base and metal-only ECO
======================================================

``make signoff SIGNOFF_RECORD=--record THREADS=8`` on a clean checkout
of commit 28aba04, 93 minutes. The base flow rebuilt the layout of
release 1.4 byte for byte (``final.def`` of run r20), the ECO stage
built the same ECO layout as run r22, and both sign-off runs passed:

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures (eco2): cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
                   bench_freeze_all_held=224 drc_violations=0 setup_slack_ns=0.471134 hold_slack_ns=0.077789
   signoff: sign-off runs, own checks and views passed

The frozen check holds ports, clock tree, base layers, pins, pin order
and outline to release 1.4's layout, and ``Via4``, ``Metal5``,
``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2`` with their fill
to its wiring. The 17 nets routed again are those of the ECO's change
log. The record rows of the eco2 configuration were written by this run
into ``runs/signoff.csv``; the base rows did not change.

Own checks of the ECO layout
----------------------------

.. code-block:: text

   rules: all three counts are zero
   clock: clk sinks 6659 insertion_ns 1.758 skew_ns 0.332
   current: VSS Metal1 worst 0.5294 mA/um limit 1 (52.9%)
   PASS spare_ties: 6 spares logged as used and in use, 918 free with 1451 inputs on ties of
        their groups and gate outputs open, at most 7 loads a tie, 19 logged connections in the DEF
   PASS spare_free_reach: every kind free in 75 to 77 of 77 groups, points beyond 140 um of a free
        cell by kind: flop 392, inv 680, nor2 380, aoi21 300, mux2 392, farthest 279.1 um (flop)
   census: used spares: spare_g6_aoi21, spare_g6_inv, spare_g15_inv, spare_g15_nor2, spare_g27_flop, spare_g27_mux2
   eco2-scan-shift: used spare_g27_flop in chain 5, member 203
   equiv: synthesized netlist exit 0 after 14 s
   equiv: ECO netlist exit 0 after 13 s
   equiv: sign-off reference exit 0 after 11 s
   PASS the ECO netlist with spare_g6_aoi21/A2 moved is not proved equal
   eco2-mutants: 13 mutants, 13 caught
   views-compare: rfi_slice.lef equals release 1.4's
   views-compare: rfi_slice_pins.csv equals release 1.4's

The free field keeps every kind within 140 um of every point but near
the three used groups, where a second fix of the same kinds would reach
up to 279 um.

Before and after
----------------

Against run r20, the sign-off of release 1.4:

============================== ==================== ==========================
Figure                         r20 (release 1.4)    r23 (ECO, 1.5)
============================== ==================== ==========================
Cells added, removed,          --                   0, 0, 0, 0
resized, moved
Spare cells used               0                    6: ``sdfrbpq_1``,
                                                    ``mux2_1``, ``a21oi_1``,
                                                    ``nor2_1``, 2 ``inv_1``
Nets routed again              --                   17
Layers changed                 --                   Metal1 to Metal4,
                                                    Via1 to Via3
Setup, worst (slow, func)      +0.471 ns            +0.471 ns
Setup, freeze path             +1.15 ns             +0.747 ns
Hold, worst (fast)             +0.078 ns            +0.078 ns
Hold into the used flip-flop   --                   +0.420 ns (``D``)
Clock skew, ``clk``            0.332 ns             0.332 ns
Insertion delay, ``clk``       1.758 ns             1.758 ns
IR drop                        0.32%                0.32%
Current density, worst         53% (VSS Metal1)     53% (VSS Metal1)
Power at the workload          60.1 mW              60.1 mW
Wire length                    3,992,811 um         3,993,946 um
============================== ==================== ==========================

The freeze path and the flip-flop's hold come from ``make eco2-paths``
(run r22, the same layout).
