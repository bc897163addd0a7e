r12: sign-off of release 1.2
============================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of
commit d5fa9e9 at 8 threads and took 43 minutes. It is the floorplan of
run r11 with the beam input and cleaned output port registers fenced at
their pins, and it gave SIGNOFF PASS with 29 checks, every own check
and the views:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2251 s
   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   rules: all three counts are zero
   clock: clk sinks 6549 insertion_ns 1.707 skew_ns 0.384
   current: every segment within the technology's DC current limit
   PASS utilization: 51.8% of a 2.985 mm2 core (cells 799503 um2, macros 745444 um2, 0 unplaced), target 52% +/- 2%
   signoff: sign-off run, own checks and views passed

The record option wrote ``runs/signoff.csv``, against which the release
run compares its figures.

Before and after
----------------

Run r08 is the sign-off of release 1.1 on the outline of release 1.0.
Cell counts come from ``make census`` and ``make repair-causes`` on the
routed layout, the rest from the sign-off run and the own checks.

===================================== ======================= =======================
Figure                                r08 (release 1.1)       r12 (release 1.2)
===================================== ======================= =======================
Die                                   2,302.02 x 1,534.68 um  2,143.26 x 1,428.84 um
Core                                  2,281.44 x 1,512.00 um  2,123.04 x 1,406.16 um
Utilization at first placement        44.9%                   51.8%
Placed cells                          50,531                  50,361
Logic                                 34,064                  34,015
Flip-flops                            6,638                   6,638
Tie cells                             861                     858
Clock tree buffers and inverters      1,166                   1,149
Hold delay cells (on ``A_DIN``)       1,286 (751)             1,319 (763)
Repair buffers (on ``scan_en``)       6,428 (1,172)           6,294 (1,183)
Lockup latches and clock gates        88                      88
Cell area                             844,289 um2             841,114 um2
Wirelength                            3.96 m                  3.92 m
Global route overflow                 0                       0
Setup, worst mode and corner          +0.615 ns               +0.515 ns
Hold, worst mode and corner           +0.069 ns               +0.074 ns
Clock skew, ``clk``, all sinks        0.371 ns                0.384 ns
Insertion delay, ``clk``              1.725 ns                1.707 ns
Static IR drop, worst rail            0.46%                   0.40%
Current density, worst segment        38% of the limit        48% of the limit
Power at the workload                 59.4 mW                 58.5 mW
DRC, router and rules report          0, 0, 0                 0, 0, 0
===================================== ======================= =======================

The same cells now sit on 13% less core. The worst current density is a
Metal1 VSS rail at the west edge, where the outermost 57 um of the VSS
rails are fed from one side (design review FR-4), and the worst drop is
at a beam input register there (4.75 mV). The setup slack is 0.10 ns
lower, within the spread of the placer (run r10).

Worst paths
-----------

===================== ========== =============================================================================
Check                 Slack (ns) Path
===================== ========== =============================================================================
Setup, func, slow     +0.515     ``u_operand_xbar.p_reg[51]`` to ``g_lane[2].u_lane.reg_b[15]``
Output, func, slow    +2.637     ``u_clean_out.clean_q[5]`` to ``clean_q[5]``
Hold, func, fast      +0.074     ``ahb_addr[7]`` to ``u_ahb_slave.core_word[5]``
Hold, shift, fast     +0.074     ``ahb_addr[7]`` to ``u_ahb_slave.core_word[5]``
===================== ========== =============================================================================

The worst setup path is the crossbar's matrix operand into a lane, the
same class as in release 1.1. The fence of run r11's finding took the
cleaned output's slack at the slow corner from 1.20 to 2.51 ns and the
beam input's from 2.72 to 3.12 ns (``make views-ports``), while the
beamlet input's fell from 3.08 to 2.83 ns, since its registers share the
west strip now.

Not run
-------

The mutant and coverage figures (29 of 30 and 20 of 20, 100% of lines
and branches) come from the sign-off run itself. DRC ran without the
density rules, because the block has no metal fill, and the SRAMs are
black boxes in DRC and LVS, as in the earlier releases.
