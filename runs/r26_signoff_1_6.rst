r26: sign-off of release 1.6
============================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
dbb0e20, at the flow's default of 4 threads. The layout is the one that
trial F1 of run r25 built: its final DEF is byte-identical to F1's. The
run took about 50 minutes, 35 of them in the sign-off command.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  slack        42 of 42 items passed, 823 s
   PASS  power        4 of 4 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   rules: all three counts are zero
   clock: every clock within skew 0.6 ns and insertion delay 2.7 ns
   views-compare: rfi_slice.lef without its antenna properties equals release 1.5's
   signoff: sign-off run, own checks and views passed

Every own check passed: the rules report, the clock report, current
density (worst 44.6% of the kit's limit, VSS on Metal1), the scan shift
through all eight chains with the 77 spare flip-flops, the four-state
check on the RTL and the routed netlist with ``CONTROL[9]`` set, and the
target checks on the placed and routed layouts with the spare field (77
groups, 1.81% of placed cells, every point within 140.0 um). The pin
list equals release 1.5's byte for byte, and the abstract equals it
without its antenna lines.

Before and after
----------------

Against the base layout of release 1.5 (run r23, the same figures as
1.4's) and its metal-only ECO:

=================================== ============ ============ ============
Figure                              1.5 base     1.5 ECO      1.6
=================================== ============ ============ ============
Placed cells                        51,229       51,229       51,161
Placed cells without spares         50,305       50,305       50,237
Logic cells                         33,419       33,419       34,080
Flip-flops                          6,671        6,671        6,672
Repair buffers                      6,547        6,547        5,625
Hold cells                          1,519        1,519        1,145
Clock tree cells                    1,209        1,209        1,766
Cell area (um2)                     856,194      856,194      850,643
Power at the workload (mW)          60.15        60.1         58.11
Setup, worst (ns)                   +0.471       +0.471       +0.245
Hold, worst (ns)                    +0.078       +0.078       +0.112
Clock skew, all sinks (ns)          0.332        0.332        0.427
Registers' spread (ns)              0.205        --           0.341
Insertion delay (ns)                1.758        1.758        2.079
Static IR drop                      0.32%        0.32%        0.31%
Current density, share of limit     53%          53%          45%
Wirelength (um)                     3,992,810    3,993,946    4,069,602
=================================== ============ ============ ============

The 1.6 logic count holds the ``FREEZE_ALL`` register and its gates, and
the inverters that repair no longer folds into the trees it rebuilds.
The registers' spread of 1.5 was measured by ``make clock-report`` on
its rebuilt base layout (run r25).

Power by class (``make power-classes``), in mW:

=================================== =========== =========== ========
Class                               1.5 base    1.6         Change
=================================== =========== =========== ========
Flip-flops and the lockup latch     30.86       30.55       -0.31
Clock tree buffers                  10.20       8.44        -1.76
Logic                               9.75        10.00       +0.25
Repair buffers                      4.57        4.24        -0.33
SRAM macros                         3.53        3.53        0
Spare cells                         0.49        0.49        0
Hold cells                          0.47        0.57        +0.10
Clock gates                         0.29        0.28        -0.01
All                                 60.15       58.11       -2.04
=================================== =========== =========== ========

Repair buffers by cause (``make repair-causes``):

=================================== =========== ===========
Cause                               1.5 base    1.6
=================================== =========== ===========
Ports                               481         481
``scan_en``                         1,207       978
Resets                              354         384
Fanout limit of 8                   1,391       665
Slew and capacitance                194         1,376
Timing repair                       2,920       1,741
=================================== =========== ===========

The fanout and slew lines trade places because placement no longer
builds the trees: net repair now builds them at the fanout floor where
it can and adds buffers for slew on long nets, while in 1.5 the
placement's trees held the floors and counted their extra buffers as
timing repair. Hold cells by pin: 545 on SRAM ``A_DIN`` (329 pins, one or
two cells each, from 838 on 426 pins), 37 on the other SRAM inputs,
327 on register ``D`` pins, 241 on scan inputs and 6 in front of buffers
and inverters. All but one are delay cells (611
``sg13g2_dlygate4sd3_1``, 98 ``sd2_1`` and 435 ``sd1_1``), and the one
is a ``sg13g2_buf_1``. None stands in front of an output port, where
release 1.5 had 72.

Worst setup is +0.245 ns at the slow corner in the functional mode, from
the update's slot counter into a history tap register:

.. code-block:: text

   0.2452 u_update_seq.slot[1]$_DFF_PN0_ -> u_update_seq.g_tap[1].tap[3]$_DFF_P_
   0.2503 u_update_seq.rec_valid[2]$_DFFE_PN0P_ -> u_update_seq.u_sum_tree.g_quot[5].t_reg[7]$_DFFE_PP_
   0.1119 (hold, fast) u_clean_out.chan_line[11]$_DFF_P_ -> u_clean_out.chan_line[19]$_DFF_P_

The slot counter's paths have moved with placement since run r17. The
slack is above the release's +0.2 ns, which leaves room for a later
metal-only ECO.

Open: ``placed_cells`` against about 33,000 and against 48,800 without
spares, ``hold_cells`` against 1,000 and ``repair_buffers`` against
5,500, each in ``signoff/pending`` with its cause. Not run: a power
check of the 1.5 ECO's layout apart from run r23's figure.
