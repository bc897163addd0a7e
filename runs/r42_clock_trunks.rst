r42: clock trunks that carry clock gates
========================================

Manufacturability rule 1 holds every clock net above the leaf buffers
to Metal4 and Metal5. The flow held a clock net only when none of its
loads was a register, clock gate or SRAM, and the rules report skipped
a clock net when any load was a cell with an output that is not a
buffer or inverter. An integrated clock gate is sequential and has an
output, so a net that drives tree buffers and a clock gate was neither
held nor judged. The tree builder takes each clock gate as a sink and
builds the gated subtree below it, so such nets are common: 22 in each
layout, among them the nets that carry the SRAM clock gates and, in the
derivative, the pin-register gates hung beside them.

Fix
---

The rules report now judges every clock net that drives a tree buffer
or inverter, whatever else it drives, with 2 um of pin access at each
of its pins (commit e7c438b). Its self-test gained a case in which a
net drives a buffer and an ``sg13g2_slgcp_1`` and carries 62 um of
Metal2. The check of release 1.9 passed that case:

.. code-block:: text

   rules: 1 clock trunk nets, 0 shapes on Metal1 to Metal3 beyond 2.0 um of a pin
   rules: all three counts are zero

and the new one fails it:

.. code-block:: text

   rules: 2 clock trunk nets, 1 of them also driving a clock gate, register or SRAM, 1 shapes on Metal1 to Metal3 beyond 2.0 um of a pin
   rules: FAIL trunk net clk_trunk has 62.090 um on Metal1 to Metal3 beyond pin access

The flow holds the same nets, and every net that reaches no register,
clock gate or SRAM, to Metal4 and Metal5 at the clock tree, global
route, route and ECO stages, and again after each ECO round's repairs,
since taking out a read delay buffer joins two clock nets (commit
277e54d).

Layouts before the fix
----------------------

The flow of commit 50c5b25 (release 1.9) was run again from the same
placements at three threads. The base's final DEF came out byte for
byte that of releases 1.7 to 1.9 (sha256 47b02de6...), and the
derivative's clock report equals run r40's. The new check on them:

=================================== ============= =============
Layout of commit 50c5b25            Base          Derivative
=================================== ============= =============
Clock nets judged                   415           467
Of them with clock gates            22            22
Nets with wire on Metal1 to Metal3  18            17
Shapes beyond pin access            157           180
Wire beyond pin access              1,276 um      1,487 um
Of the shapes on Metal2, Metal3     28, 129       28, 152
=================================== ============= =============

The longest is 227 um on ``clknet_leaf_23_clk`` of the base. The rules
reports of releases 1.7 to 1.9 gave 0 because they never measured these
nets.

Sign-off
--------

Both layouts were built again from their placements with the fix, four
threads each, then signed off on commit 89f4360 in the same checkout,
all three configurations side by side:

.. code-block:: text

   make gds BLOCK=rfi_slice THREADS=4
   make gds BLOCK=rfi_slice_sram512 THREADS=4
   make signoff-all SIGNOFF_RECORD=--record THREADS=4

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_sram512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   rules: 415 clock trunk nets, 22 of them also driving a clock gate, register or SRAM, 0 shapes on Metal1 to Metal3 beyond 2.0 um of a pin
   rules: 467 clock trunk nets, 22 of them also driving a clock gate, register or SRAM, 0 shapes on Metal1 to Metal3 beyond 2.0 um of a pin

Every own check passed: the rules report (0/0/0 in both), the clock
report, current density, the scan shift, the four-state check, the
targets at placement and routing, the views and the pin order. The
record is committed in 3e1bd26.

=================================== ============ ============ ============ ============ ============ ============
Figure                              137.5 MHz    137.5 MHz    150 MHz      150 MHz      Derivative   Derivative
                                    (r30)        (this run)   (r30)        (this run)   (r40)        (this run)
=================================== ============ ============ ============ ============ ============ ============
Setup, worst (ns)                   +0.796       +0.785       +0.190       +0.179       +0.010       +0.117
Hold, worst (ns)                    +0.100       +0.100       +0.100       +0.100       +0.109       +0.107
Skew, ``clk`` (ns)                  0.482        0.474        0.482        0.474        0.556        0.570
Insertion delay (ns)                1.905        1.899        1.905        1.899        2.043        2.064
Registers' spread (ns)              0.398        0.384        0.398        0.384        0.415        0.431
IR drop, VDD and VSS                0.31%, 0.29% 0.30%, 0.29% 0.33%, 0.31% 0.33%, 0.31% 0.25%, 0.30% 0.25%, 0.30%
Current density, VDD Metal1         40%          39%          44%          43%          34%          34%
Power at the workload (mW)          58.01        57.93        63.26        63.18        58.59        58.55
Wire length (m)                     4.051        4.056        4.051        4.056        3.777        3.777
=================================== ============ ============ ============ ============ ============ ============

The hold figures are +0.0996 ns against +0.1001 ns in the base. The
derivative's worst setup path is still the one of run r40, from
``u_update_seq.slot[1]`` into ``u_sum_tree.g_quot[7].t_reg[8]``, where
the ``sg13g2_nor2_1`` drives 131 fF at a slew of 1.67 ns, now with
+0.117 ns:

.. code-block:: text

        4  130.7034    1.6674    1.3679    4.6422 ^ _37462_/Y (sg13g2_nor2_1)
                                        0.1175   slack (MET)

Its SRAM read paths keep +0.174 ns (``u_pmat0``), +0.208 ns
(``u_wgt``), +0.232 ns (``u_pmat1``) and +0.259 ns (``u_hist``), the
weight taps that take the marked word +0.337 ns. The ECO took one read
delay buffer out, as in run r40. Its power by class against run r40, in
mW: flip-flops 25.32 (25.31), clock tree 6.91 (6.91), logic 10.89
(10.90), repair buffers 4.93 (4.91), SRAMs 8.84 (8.84), which leaves it
0.05 mW over its target of 58.5 mW.

Census:

=================================== ============ ============ ============ ============
Class                               Base (r30)   Base (this   Derivative   Derivative
                                                 run)         (r40)        (this run)
=================================== ============ ============ ============ ============
Clock tree cells                    1,678        1,678        1,636        1,636
Hold delay cells                    1,022        1,011        888          861
Repair buffers                      5,817        5,823        5,301        5,300
Placed cells without spares         50,682       50,677       50,698       50,653
Placed cells                        51,606       51,601       51,646       51,601
Cell area with spares (um2)         863,954      863,333      858,872      858,126
=================================== ============ ============ ============ ============

The base's models move by 0.03 ns or less at the ports, against views
of the release 1.7 layout built at commit 50c5b25 for the comparison
(``make views-lib-summary LIB_REFERENCE=...``). The largest change is
``clean_*`` clock to output at the slow corner, 2.343 to 2.313 ns.

Open after this run: the derivative's power (``power_sram512``, 58.55 mW
against 58.5 mW), and the base's placed cells, hold cells (1,011
against 1,000) and repair buffers (5,823 against 5,500) in
``signoff/pending``. The derivative's setup margin is met and its
pending row is removed. A rebuild of both layouts on a clean checkout
is in run r43.
