r29: trials of the 150 MHz speed grade
======================================

Two trial layouts judged the plan of the 150 MHz speed grade. Each is
the whole flow to the routed layout at 4 threads, about 6 minutes, from
the sources of commit 20a80aa, with the flow taking the core period of
6.666 ns from ``rfi_slice_150``. Each was then timed and its power taken
by ``signoff run signoff/rfi_slice_150.toml --only slack,clocks,electrical``
and ``--only power,ir``, and measured with ``make clock-report``,
``make census`` and ``make repair-causes``.

* P0: the flow of release 1.6, unchanged, at 6.666 ns.
* P1: P0 with release 1.5's clock tree, ``sg13g2_buf_4`` leaves under
  ``sg13g2_buf_4`` to ``sg13g2_buf_16``.

Results
-------

=================================== ============ ============ ============
Figure                              r28 (1.6)    P0           P1
=================================== ============ ============ ============
Setup at 6.666 ns, sign-off (ns)    -0.361       +0.190       +0.194
Setup, flow's own figure (ns)       --           +0.259       +0.264
Hold, worst (ns)                    +0.112       +0.100       +0.079
Clock skew, all sinks (ns)          0.427        0.482        0.393
Registers' spread (ns)              0.341        0.398        0.217
Insertion delay (ns)                2.079        1.905        1.637
SRAM lead (ns)                      0.160-0.273  0.102-0.286  0.130-0.272
Power at the workload (mW)          --           63.26        64.98
Clock tree cells                    1,766        1,678        1,369
Hold cells                          1,145        1,022        1,048
Repair buffers                      5,625        5,817        5,808
Placed cells without spares         50,237       50,682       50,397
Cell area with spares (um2)         850,643      863,954      864,437
=================================== ============ ============ ============

P0 meets every target of the grade on its own: sign-off's slack,
clocks and electrical checks pass at 6.666 ns (42, 16 and 19 items),
and so do power (4 items) and IR drop (0.33%). The current density,
taken from that run's grid currents by ``make current-density``, is at
most 43.5% of the kit's limit (VDD, Metal1). The SRAM read paths keep
+0.32 ns at the slow corner (``u_hist0.rdata[31]``), and SRAM ``A_DIN``
hold keeps +0.22 ns at the fast corner.

P1 halves the registers' spread, but setup gains 0.004 ns, because the
flow sizes every path to its margin whatever the tree, and the worst
hold falls by 0.02 ns. Its tree of larger buffers costs 1.72 mW, which
takes power over the grade's 64.0 mW. P1 was not taken.

Worst paths
-----------

``make path-groups PATHS_SLACK_NS=0.3`` on P0 finds five endpoints
below +0.3 ns, all from the slot counter:

.. code-block:: text

   0.189 u_update_seq.slot[2]$_DFF_PN0_ -> u_update_seq.u_sum_tree.g_quot[1].t_reg[21]$_DFFE_PP_
   0.231 u_update_seq.slot[2]$_DFF_PN0_ -> u_update_seq.u_sum_tree.g_quot[1].t_reg[20]$_DFFE_PP_
   0.285 u_update_seq.slot[2]$_DFF_PN0_ -> u_update_seq.u_operand_xbar.g_pi_copy[1].copy0[9]$_DFF_P_
   0.288 u_update_seq.slot[2]$_DFF_PN0_ -> u_update_seq.u_operand_xbar.g_pi_copy[1].copy0[3]$_DFF_P_
   0.289 u_update_seq.slot[2]$_DFF_PN0_ -> u_update_seq.u_operand_xbar.g_pi_copy[0].copy0[28]$_DFF_P_

The same group held the worst paths of run r28 (``slot[1]`` into the
history taps at -0.361 ns). Its capture clock is still 0.19 to 0.24 ns
early, and its 20 to 25 stages are now sized for 6.666 ns. Copies of the
slot counter in the RTL, weighed in the plan, were not needed.

The flow's own setup figure reads 0.07 ns better than sign-off's on
these layouts. The flow times with the kit's Liberty (revision 0.1.4),
sign-off with the flow platform's copy (revision 0.1.3), and the
extraction differs too. On release 1.6's layout the flow read 0.03 ns
worse than sign-off, so the difference moves with the layout and is not
a fixed offset.

Not checked on the trials: DRC, LVS, antennas, equivalence and the own
checks. They were run on the signed-off layout, which is P0 rebuilt from
a clean checkout (run r30).
