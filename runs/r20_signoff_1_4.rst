r20: sign-off of release 1.4
============================

``make signoff SIGNOFF_RECORD=--record THREADS=8`` on a clean checkout
of commit be8b8d6, 42 minutes. The layout differs from run r18's only
through the pins, which now stand where release 1.3 has them. Every
step of the target passed:

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   rules: all three counts are zero
   PASS spares: 77 groups of 12 cells, 924 cells, 1.80% of 51,229 placed cells
   PASS spare_reach: 20,096 points of a 10 um grid over the standard-cell area within 140 um of a group, farthest (925.1, 1026.3) um at 140.0 um
   scan-shift: 77 spare flip-flops in the chains
   clock: clk sinks 6659 insertion_ns 1.758 skew_ns 0.332
   clock: clk registers 6651 spread_ns 0.205 mean_ns 1.660 macros 8 lead_ns 0.120 to 0.233
   current: VSS Metal1 worst 0.5294 mA/um limit 1 (52.9%)
   views-compare: rfi_slice_pins.csv equals release 1.3's
   views-compare: rfi_slice.lef without its antenna properties equals release 1.3's
   views-compare: OPEN rfi_slice.lef differs from release 1.3's in its antenna properties alone (abstract_antenna in signoff/pending)
   signoff: sign-off run, own checks and views passed

The own checks were the rules report, the clock report, the current
density, the scan shift through all eight chains on the routed netlist
with its spare count, the four-state check on the RTL and the routed
netlist, the target checks on the placed and routed layouts with their
self-tests, and the views with the abstract check. Mutants reached 29
of 30 (28 with the locked bench alone; the survivor
``u_beam_in.recent[3].live`` is proved equivalent) and 20 of 20 in
control logic. The abstract differs from release 1.3's in 1,976 of its
2,990 antenna property lines and nowhere else.

Before and after, against release 1.3
-------------------------------------

Cell counts come from ``make census`` and ``make repair-causes`` on the
routed DEF, the rest from the sign-off runs and the own checks.

===================================== ======================= =======================
Figure                                r15 (release 1.3)       r20 (release 1.4)
===================================== ======================= =======================
Placed cells                          50,863                  51,229
Spare cells                           --                      924
Placed cells without spares           50,863                  50,305
Logic                                 34,427                  33,419
Flip-flops                            6,671                   6,671
Tie cells                             858                     852
Clock gates                           87                      87
Clock tree buffers and inverters      1,155                   1,209
Hold delay cells (on ``A_DIN``)       1,328 (763)             1,519 (838)
Repair buffers (on ``scan_en``)       6,336 (1,183)           6,547 (1,208)
Cell area                             847,784 um2             856,194 um2
Utilization at first placement        51.8% (release 1.2)     52.1%
Utilization, routed                   53.4%                   53.7%
Wirelength                            3.98 m                  3.99 m
Setup, worst mode and corner          +0.270 ns               +0.471 ns
Hold, worst mode and corner           +0.074 ns               +0.078 ns
Clock skew, ``clk``, all sinks        0.392 ns                0.332 ns
Insertion delay, ``clk``              1.717 ns                1.758 ns
Static IR drop, worst rail            0.40%                   0.32%
Current density, worst segment        48% of the limit        53% of the limit
Power at the workload                 58.9 mW                 60.1 mW
Rules report, three counts            0, 0, 0                 0, 0, 0
DRC                                   0                       0
===================================== ======================= =======================

Synthesis now builds the counter and the floor comparator with the rest
of the design, in 1,008 fewer logic cells than the ECO's copied cones,
and the comparator's path into ``floor_event`` (the worst of release
1.3) no longer binds. Setup came back to +0.471 ns, 0.044 ns short of
release 1.2's +0.515 ns. The worst path now runs from the update's
slot counter into the sum tree (``slot[1]`` to
``g_quot[8].t_reg[14]``), a path that neither the counter nor the
spares touch. Its slack moves by some tens of picoseconds with every
new placement: run r18 had its worst path in a lane multiplier at
+0.476 ns, and run r17 one from the same slot counter at +0.346 ns. The spares cost
about 180 cells besides their own (runs r17 and r18). The extra hold
cells sit mostly on the SRAM data inputs, whose hold window no
placement changes, and came with the new placement and clock tree.
The current density rose with the current of the new layout's cells
near the west edge and stays within the kit's limit.
