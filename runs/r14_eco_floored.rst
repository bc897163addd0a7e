r14: functional ECO of the FLOORED counter on release 1.2
=========================================================

The ECO stage (``make eco1``, specification, Functional ECO of release
1.3) was brought up on the routed database of release 1.2, rebuilt from
this checkout with a DEF identical to run r12's. Each ECO run takes
30 to 40 s at 8 threads and repeats exactly: two runs of the final stage
gave the same DEF. The runs below decided the stage's shape, in order.
Timing figures marked "flow" are the stage's own extraction at the slow
corner, the others are the sign-off's (``signoff run --only``).

What failed and what fixed it
-----------------------------

**Start cells moved.** The first complete run placed the new cells at the
mean of their connections and legalized them. Repair then moved two
start cells (``_37593_``, ``_61523_``) by one site, although they were
marked untouchable, so the stage failed its own check. Start cells are now
locked for every step that places cells, not only for legalizing.

**Repair of paths the patch never touched.** The same run's hold repair
put buffers on SRAM ``A_DIN`` nets, mask bits and other scan paths far
from the patch: with the flow's extra 0.1 ns of hold margin on SRAM
inputs, the routed release's own SRAM inputs count as violators. The ECO
repairs without that margin (the patch reaches no SRAM), and gated
registers are no longer chain neighbours of new registers. Hold cells
fell from 91 to 63 and then, with the clock leaves below, to about 10.

**Names.** The first sign-off run could not read the netlist: a gate and
a net were both called ``eco1_read_data_0``. Copied cells are now
``eco1_cell_`` and new nets ``eco1_net_``.

**Clock pin slew.** The next sign-off run failed ``clocks``:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 198.68 ps (at most 150), u_reg_file.floored[30]$_DFF_PN0_/CLK; 5 of 6672 pins over

Every leaf net near the counter already carried eight registers, so the
nearest leaves with room were up to 1,323 um long. The new registers now
get leaf buffers of their own on nets one level above the leaves. Nets
there that drive leaf buffers hang at depths 2 to 7 of the tree (71 of
91 at depth 7), and leaves hung from a depth-3 net clocked their
registers early, so the new leaves hang at depth 7. Groups first split
by halves gave 10 to 14 buffers, several for one register. Groups grown
from the register farthest out, up to eight within 160 um, give six
(1, 4, 8, 8, 8 and 4 registers). ``clocks`` then passed.

**Undecided equivalence.** The same run left one point of ``equiv``
undecided:

.. code-block:: text

   error registers: 1 of 6679 registers' next states are undecided: u_update_seq.u_lane_array.g_lane[5].u_lane.mid_prod[21]

The resynthesized netlist had built lane 5's multiplier differently from
the routed one. The sign-off's miter closed with a conflict limit of
500,000 in 2 minutes by hand, against the check's 50,000. The synthesis
now keeps its operator choices and the ECO's synthesis builds operators
of unchanged text like the frozen run (71 of 74 operators). ``equiv``
and ``rtl`` then passed, as did the stage's own proofs (10 s each).

**Repair that did not converge.** The copied floor comparator is a ripple
of about 30 gates. Legalizing from the connection means scattered it up
to 106 um, and three repair rounds ended at -0.160 ns (flow) with 158
repair cells. The new cells are now spread by global placement of the
new cells alone, every start cell locked, before legalizing:

.. code-block:: text

   eco1_patch: func_slow setup -0.906 tns -2.498 hold 0.228, ...
   eco1_repair1: func_slow setup 0.352 tns 0.000 hold 0.228, ...

A new register also follows its data input alone, which put
``floor_event`` beside its comparator in the north of the block and not
between it and the counter.

**Sign-off setup.** With the flow's margin of 0.2 ns the stage read
+0.212 ns and the sign-off -0.025 ns on the comparator
(``g_quot[0].g_held.quotient[24]`` to ``floor_event``). One gate there
drove 59 fF with a 1.2 ns slew, and the sign-off's maximum-RC corner
reads long wires 12% heavier. The new paths are now repaired to 0.4 ns,
which every start path already keeps, so the repair still reaches the
new paths alone: flow +0.388 ns, sign-off +0.270 ns.

Result
------

The final stage, as committed in 56d7e2f (later commits leave the stage
script as it is):

.. code-block:: text

   eco_cones: 33 new registers
   eco_cones: 369 gates to copy, 133 signals at the edge (1 anchors, 131 from, 1 port)
   eco1: read path patched with 43 gates
   eco1: chains of 829 to 845 flip-flops
   eco1_patch: func_slow setup -0.966 tns -2.745 hold 0.228, ...
   eco1: repair round 1 added 51 cells and routed 97 nets
   eco1: 502 cells added
   eco1: 0 cells removed
   eco1: 0 cells resized
   eco1: 0 cells moved
   rules: all three counts are zero

The proof of the ECO database's netlist against the patched one
(``make equiv-eco1-layout``) was seen to fail on a copy in which one bit
of the read path took ``floored[6]`` in place of ``floored[5]``: no proof,
exit 2, where the true netlist is proved in 10 s. The comparison of the
ECO's abstract and pin list with release 1.2's failed on a pin list with
one character changed. Run r15 is the sign-off of the result from a clean
checkout, with the figures before and after.
