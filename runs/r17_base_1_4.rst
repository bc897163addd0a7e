r17: the 1.4 RTL on the 1.2 floorplan, without spares
=====================================================

Commit 542e5c1 takes the ``FLOORED`` counter of release 1.3 into the
RTL. This run lays that RTL out with the flow and floorplan of release
1.2 unchanged (``make gds``, 8 threads, about 3 minutes), to see what
synthesis of the counter costs and to give the spare field a routed
layout to measure the reach on. The timing figures are from
``signoff run --only slack,electrical`` on its routed layout, which
passed both checks.

Synthesis now builds the floor comparator with the rest of the sum
tree, and the worst setup path of release 1.3, through that comparator
into ``floor_event`` (+0.270 ns), is gone. Setup did not come back to
1.2's +0.515 ns, though. One path, from the update's slot counter into
an operand copy of the crossbar, has +0.346 ns, and the next worst
+0.551 ns:

.. code-block:: text

   0.3455 u_update_seq.slot[3]$_DFF_PN0_ -> u_update_seq.u_operand_xbar.g_pi_copy[2].copy0[4]$_DFF_P_
   0.5505 u_update_seq.slot[3]$_DFF_PN0_ -> u_update_seq.g_tap[1].tap[2]$_DFF_P_

The slot counter feeds the operand selects of the whole crossbar, and
where its copies land depends on the placement, which a few hundred new
cells shift. In run r18, on the same RTL, the path is not among the
three worst, which start at +0.476 ns, so this is placement spread, not
the counter.

=============================== ============ ===========
Figure                          r12 (1.2)    r17
=============================== ============ ===========
Placed cells                    50,361       50,110
Logic cells                     --           33,602
Clock tree cells                1,149        1,146
Hold cells                      1,319        1,374
Repair buffers                  6,294        6,372
Cell area (um2)                 841,114      844,369
Utilization at first placement  51.8%        51.8%
Setup, sign-off (ns)            +0.515       +0.346
Hold, sign-off (ns)             +0.074       +0.072
=============================== ============ ===========

The counter's registers and gates replace the 502 cells of the 1.3 ECO,
and synthesis builds them into 50,110 placed cells in all, 251 fewer
than release 1.2's layout, within the spread of placement repair.
Its routed layout gave the sink spread that the specification's reach
of a spare uses (88 um at three quarters of the nets with two or more
sinks, ``make spare-reach``). The full sign-off, the own checks and the
views were not run on this layout.
