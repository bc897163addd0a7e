r30: sign-off of release 1.7
============================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
bb36989, at the flow's default of 4 threads. The flow closed the layout
at the 150 MHz grade's core period of 6.666 ns, and the target ran the
sign-off command under ``rfi_slice`` (137.5 MHz) and then under
``rfi_slice_150`` (150 MHz) on that one layout. The final DEF is
byte-identical to trial P0 of run r29. The run took about 82 minutes,
37 and 39 of them in the two sign-off runs.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 753 s
   PASS  power        4 of 4 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1888 s
   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=58.007 period_ns=7.272 setup_slack_ns=0.79576 hold_slack_ns=0.10009 ... channel_load=0.87273
   PASS  power        4 of 4 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1682 s
   PASS  slack        42 of 42 items passed, 1650 s
   SIGNOFF PASS rfi_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=63.262 period_ns=6.666 setup_slack_ns=0.18976 hold_slack_ns=0.10009 ... channel_load=0.8
   rules: all three counts are zero
   clock: every clock within skew 0.6 ns and insertion delay 2.7 ns
   signoff: sign-off runs, own checks and views passed

Sign-off's ``equiv`` and ``rtl`` checks proved the netlists equal to
the RTL under both configurations, as ``make equiv`` did for the placed
netlist in CI. Every own check passed: the rules report, the clock report, current
density (worst 43.5% of the kit's limit at 150 MHz, VDD on Metal1), the
scan shift through all eight chains with the 77 spare flip-flops, the
four-state check on the RTL and the routed netlist, and the target
checks on the placed and routed layouts with the spare field (77 groups,
1.79% of placed cells, every point within 140.0 um). Utilization at the
first placement is 52.3%. The worst setup path at 6.666 ns runs from
``u_update_seq.slot[2]`` into a quotient register of the sum tree, as in
trial P0, and hold binds at ``ahb_addr[6]`` into the slave's core word
at the fast corner in both grades.

``make spare-reach`` on this layout, at both periods, gives the reach
of the weakest spare kind, ``sg13g2_o21ai_1``, against a transition
limit of a tenth of the period, with a sink spread of 82.7 um:

.. code-block:: text

   spare_reach: weakest kind sg13g2_o21ai_1, 229 um, distance to a group at most 146 um   (7.272 ns)
   spare_reach: weakest kind sg13g2_o21ai_1, 204 um, distance to a group at most 121 um   (6.666 ns)

The views step of this commit still wrote the constraints of one grade
and compared with release 1.5's checksums. The views with a set of
constraints for each grade, compared with release 1.6's checksums, were
built from this layout at the release commit (run r31).

Before and after
----------------

Against release 1.6 (run r26), on the one layout of release 1.7 judged
under both grades:

=================================== ============ ============ ============
Figure                              1.6          1.7, 137.5   1.7, 150
                                                 MHz          MHz
=================================== ============ ============ ============
Setup, worst (ns)                   +0.245       +0.796       +0.190
Hold, worst (ns)                    +0.112       +0.100       +0.100
Clock skew, all sinks (ns)          0.427        0.482        0.482
Registers' spread (ns)              0.341        0.398        0.398
Insertion delay (ns)                2.079        1.905        1.905
SRAM lead (ns)                      0.160-0.273  0.102-0.286  0.102-0.286
Power at the workload (mW)          58.11        58.01        63.26
Static IR drop, VDD and VSS         0.31%        0.31, 0.29%  0.33, 0.31%
Current density, VDD and VSS        45%          40, 37%      44, 40%
Placed cells                        51,161       51,606       51,606
Placed cells without spares         50,237       50,682       50,682
Logic cells                         34,080       34,546       34,546
Flip-flops                          6,672        6,672        6,672
Repair buffers                      5,625        5,817        5,817
Hold cells                          1,145        1,022        1,022
Clock tree cells                    1,766        1,678        1,678
Cell area with spares (um2)         850,643      863,954      863,954
Wirelength (um)                     4,069,602    4,051,320    4,051,320
Channel load                        0.873        0.873        0.80
Utilization at first placement      52.1%        52.3%        52.3%
Cleaned output latency (cycles)     20           20           20
Rules report, three counts          0, 0, 0      0, 0, 0      0, 0, 0
Spare cells, share of placed        1.81%        1.79%        1.79%
=================================== ============ ============ ============

The logic grows by 466 cells because synthesis now maps for 6.666 ns.
Timing repair needed 139 more buffers, and the hold cells fell by 123,
since the clock tree is 0.17 ns shorter.

Power by class (``make power-classes`` on each run), in mW:

=================================== =========== =========== ===========
Class                               1.6         1.7, 137.5  1.7, 150
                                                MHz         MHz
=================================== =========== =========== ===========
Flip-flops and the lockup latch     30.55       30.45       33.21
Clock tree buffers                  8.44        7.80        8.50
Logic                               10.00       10.42       11.37
Repair buffers                      4.24        4.61        5.03
SRAM macros                         3.53        3.54        3.86
Spare cells                         0.49        0.49        0.53
Hold cells                          0.57        0.43        0.47
Clock gates                         0.28        0.28        0.30
All                                 58.11       58.01       63.26
=================================== =========== =========== ===========

Repair buffers by cause (``make repair-causes``):

=================================== =========== ===========
Cause                               1.6         1.7
=================================== =========== ===========
Ports                               481         481
``scan_en``                         978         978
Resets                              384         390
Fanout limit of 8                   665         699
Slew and capacitance                1,376       1,389
Timing repair                       1,741       1,880
=================================== =========== ===========

Hold cells by the pin that they delay: 543 on SRAM ``A_DIN`` (325 pins,
one to three cells each, from 545 on 329 pins), 38 on the other SRAM
inputs, 263 on register ``D`` pins (from 327), 161 on scan inputs (from
241), 9 in front of output ports and 10 in front of buffers, inverters
and one delay cell. All but one are delay cells (437
``sg13g2_dlygate4sd3_1``, 204 ``sd2_1`` and 380 ``sd1_1``). The script
counts the pin at the end of each chain, so these classes add up to
1,024 for 1,022 cells.

Open: ``placed_cells`` against about 33,000 and against 48,800 without
spares, ``hold_cells`` against 1,000 and ``repair_buffers`` against
5,500, with their figures in ``signoff/pending``. Not run here: the
release bars (run r31).
