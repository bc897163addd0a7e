r40: sign-off of release 1.9
============================

Run r39 missed the derivative's cell, skew and power targets. Two
changes followed it (run r39, Fix): the derivative's ECO rounds stop at
0.15 ns of setup, and a sample that is not updated writes its matrix
back only when its state read found the mark.

Trial
-----

A layout of those changes at eight threads closed its first ECO round at
+0.215 ns without a second one, with 354 cells added, but the own clock
report gave a skew of 0.677 ns:

.. code-block:: text

   clock: clk sinks 6719 insertion_ns 2.164 skew_ns 0.677 earliest u_pmat1.u_macro/A_CLK latest u_pmat0.rdata[48]$_DFF_P_/CLK
   clock: clk registers 6715 spread_ns 0.536 mean_ns 1.837 macros 4 lead_ns 0.133 to 0.351

The clock tree stage had set ``u_pmat0``'s read lag to 0.402 ns and
``u_pmat1``'s lead to 0.226 ns on placement estimates. Routed, they came
to 0.445 and 0.359 ns. A first attempt added a delay buffer ahead of
each SRAM clock for every whole step of 0.135 ns by which its lead
passed 0.2 ns, which delayed ``u_pmat1`` by one buffer and left its read
path at +0.090 ns on the flow's extraction. The ECO now takes a read
delay buffer out instead, ahead of the pin registers that set the skew,
when the skew passes 0.55 ns and the lag stays at its 0.30 ns target
(commit 611e1ab). On the same layout that removed ``u_pmat0``'s one
read delay buffer and gave a skew of 0.556 ns and an insertion delay of
2.043 ns.

Sign-off
--------

From a clean checkout of commit 611e1ab, all three configurations side
by side, four jobs each:

.. code-block:: text

   make signoff-all SIGNOFF_RECORD=--record THREADS=4

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_sram512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base's final DEF is byte for byte that of run r30 (sha256
47b02de6b7db59c7217d7a4c89ad053c0ec02e9c586075c90fc0138eb0339cb9), and
every figure of both grades equals run r36's. Every own check of the
derivative passed: the rules report (0/0/0), the clock report (skew
0.556 ns, insertion 2.043 ns), current density (34% of the limit on
VDD's Metal1), start utilization 52.3% and 53.7% routed, the scan shift
through eight chains, the four-state check, the views and the pin
order.

The derivative's sign-off setup is +0.010 ns, on one endpoint:

.. code-block:: text

   Startpoint: u_update_seq.slot[1]$_DFF_PN0_
   Endpoint: u_update_seq.u_sum_tree.g_quot[7].t_reg[8]$_DFFE_PP_
        4  130.4603    1.6556    1.3447    4.5168 ^ _37462_/Y (sg13g2_nor2_1)
                                        0.0104   slack (MET)

A ``sg13g2_nor2_1`` drives 130 fF at a slew of 1.66 ns. The flow's
extraction put every path at +0.178 ns or more at the end of the ECO,
so its repair did not size that gate up. Every other endpoint keeps
+0.17 ns or more:

=================================== ======== =========================================
Endpoints                           Slack    Start of the worst path
=================================== ======== =========================================
``g_quot[7].t_reg[8]``              +0.010   ``slot[1]``
Lane operand registers              +0.175   ``slot[1]``
``u_pmat0`` read registers          +0.178   ``A_DOUT[1]``
``u_wgt`` read registers            +0.215   ``A_DOUT[57]``
``u_pmat1`` read registers          +0.234   ``A_DOUT[17]``
``u_hist`` read registers           +0.249   ``A_DOUT[27]``
``g_tap`` (weights, marked word)    +0.424   ``slot[2]``
``pmat_low`` (matrix, marked word)  +1.201   ``slot[1]``
=================================== ======== =========================================

Times are in ns at the slow corner. Power at the workload is 58.59 mW,
0.09 mW over the derivative's target:

=================================== ============ ============ ============
Class (mW)                          r36 (1.8)    r39          This run
=================================== ============ ============ ============
Flip-flops and lockup latches       25.22        25.28        25.31
Clock tree                          6.69         6.89         6.91
Logic                               10.79        10.71        10.90
Repair buffers                      4.52         5.85         4.91
SRAMs                               8.83         9.25         8.84
Total                               57.74        59.65        58.59
=================================== ============ ============ ============

Census against release 1.8 (run r36):

=================================== ============ ============ ============
Class                               r36 (1.8)    This run     Target
=================================== ============ ============ ============
Logic cells                         35,312       35,272
Flip-flops                          6,727        6,733
Tie cells                           734          732
Clock gates                         135          135
Clock tree cells                    1,638        1,636
Hold delay cells                    928          888
Repair buffers                      5,267        5,301
Placed cells without spares         50,742       50,698       51,500 or less
Spare cells                         948 (1.83%)  948 (1.84%)  2% or less
Cell area with spares (um2)         855,749      858,872      870,000 or less
=================================== ============ ============ ============

Synthesis gives 43,583 cells against 43,687 for release 1.8, and 6,733
flip-flops against 6,727. The change adds the sweep's mark and the three
records' marks, the AND gates of the two second reads and the enables of
the matrix's write-back, and removes the history's sweep writes, one bit
of the sweep counter and the 512-word sweep's decode.

The SRAMs take the same power as in release 1.8, so the marked
write-back costs nothing at the workload. The 0.85 mW over run r36 lies
in the clock tree, the repair buffers and the logic of a layout that
placement and the clock tree build anew for the changed RTL. Coverage
reaches 100% of the lines and 99.7% of the branches, the mutants 100%
(all) and 95% (control), and by the design's own bench alone, which
binds at a release, 93.3% and 85.0%, with the survivor ``w_update`` stuck
at 1 that costs power only (doc/verification.rst).

Open after this run, in ``signoff/pending``: ``setup_margin_sram512``
(+0.010 ns against +0.1 ns) and ``power_sram512`` (58.59 mW against
58.5 mW), with the base's ``placed_cells``, ``hold_cells`` and
``repair_buffers`` of release 1.7. Not tried within this release: an
ECO step that sizes up a gate whose slew on the sign-off's extraction
passes its cell's table, and a layout with another placement seed.
