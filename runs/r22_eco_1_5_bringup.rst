r22: bring-up of the metal-only ECO of release 1.5
===================================================

The ECO stage (``make eco2-gds``) was built on the routed database of
release 1.4, which the base flow at head rebuilt byte for byte: its
``final.odb`` and ``final.def`` have the SHA-256 sums of run r20's
(763a4fba... and 5fcd73ab...), and every view
but the GDS, whose header carries the time of writing, equals release
1.4's (``make views-compare``). The stage was run seven times on the
working tree between commits 3325a28 and 28aba04, and the eco2
configuration was signed off once on it. Each failure below led to a
change of the stage.

Spare pins under held wires
---------------------------

The first plan joined a ``mux2_1`` in each of groups 27, 6 and 16 and
group 27's ``buf_2``. With every other net held as special wiring, the
router left violations after 37 rounds in each of three runs:

.. code-block:: text

   violation type: Metal Spacing   srcs: net:spare_g27_flop_scan_q net:spare_g27_low0      Metal1
   violation type: Short           srcs: net:_10063_ net:net1174                         Metal2
   violation type: Fixed Spacing   srcs: net:_08897_ net:                                Metal2

Spare inputs that share a tie are joined on Metal1, under other nets'
Metal2. Once on nets of their own, each needs a via to Metal2, and the
``A0`` pin of ``sg13g2_mux2_1`` lies inside its ``A1`` pin, where group
6 has ``net1174`` on Metal2 above it. Group 16's ``a21oi_1`` has
``u_reg_file.mask_word[1].bits[0]`` on Metal2 over its ``A1``. The
stage now passes over a group whose joined pins have no via site whose
Metal2 pad keeps 0.21 um from held Metal2 (it passed over group 16 for
the read function), the read and freeze functions use ``a21oi_1``,
``nor2_1`` and inverters, and the flip-flop drives the far loads
without the buffer. The last run routed the 17 changed nets with no
violation in one call.

A changed net on Metal5
-----------------------

Bit 9 of the read data (``_10063_``, from an ``or4_1`` to
``result_rdata[9]``) ran on Metal5 with Via4 in release 1.4, so routing
it again on Metal1 to Metal4 would change the Metal5 and Via4 masks.
The read function now ORs into one input of that ``or4_1``, whose net
has no wiring above Metal4, and the stage stops on a changed net with
wiring on a held layer.

Writing and comparing the views
-------------------------------

The scratch session could not write its DEF with the held nets as
special wiring (``ODB-0465``, a special wire of ``ahb_rdata[11]`` odd in
both directions). It now gives the held nets back their ordinary state
without wires before writing, and ``scripts/def_splice.py`` takes only
the changed nets' wiring. The ECO database read back from DEF holds the
supply pins first, so its abstract listed them first and differed from
release 1.4's; the abstract now lists supply pins after signal pins,
which is the order of release 1.4. The port budgets of the typical and
fast constraints moved by up to 1 ps with the extracted clock
latencies, and the views comparison of the ECO lists the constraints
among the views that follow the change.

The ECO's sign-off
------------------

``signoff run signoff/rfi_slice_eco2.toml -j 8`` on the working tree
after commit 3325a28, with the layout of the stage's last run and the
resynthesized patched RTL as the equivalence reference, 28 minutes:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   ERROR equiv        5 of 6 items passed
           error registers: 50 of 6680 registers' next states are undecided:
           u_update_seq.u_lane_array.g_lane[2].u_lane.mid_prod[11], ... and 45 more
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL rfi_slice_eco2 (not signed off): 29 passed; failed: equiv, record
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
            bench_freeze_all_held=224 power_mw=60.147 setup_slack_ns=0.47113 hold_slack_ns=0.077789

The resynthesized patched RTL built two operators of lane 2's product
stage otherwise than the base synthesis (72 of 74 as the base run, see
``tools/README.rst``), and the check's solver bound left 50 product bits
undecided. The check now takes the base synthesis with the ECO's six
cells (``scripts/eco2_reference.py``), and decided every point in 21 s.
``make equiv-eco2-reference`` proves that reference equal to the
resynthesized netlist (10 s), ``make equiv-eco2`` the resynthesized
netlist equal to the patched RTL (15 s), and ``make equiv-eco2-layout``
the ECO netlist equal to it (12 s). The record check had no eco2 row
yet; run r23 writes it.

Paths through the used cells (``make eco2-paths``, extracted wires):

.. code-block:: text

   func_slow  setup spare_g15_nor2/Y   0.747  u_beam_in.port_chan[3]$_DFF_P_/Q -> u_beam_in.smp_freeze$_DFF_PN0_/D
   func_slow  setup spare_g6_aoi21/Y   2.027  u_ahb_bridge.held_word[4]$_DFF_P_/Q -> u_ahb_bridge.result_rdata[9]$_DFF_P_/D
   func_slow  setup spare_g27_mux2/X   2.095  u_ahb_bridge.held_word[3]$_DFF_P_/Q -> spare_g27_flop/D
   func_fast  hold  spare_g27_flop/Q   0.316  spare_g27_flop/Q -> u_reg_file.neg_alpha[8]$_DFF_PN0_/SCD
   func_fast  hold into spare_g27_flop/D        0.420  from spare_g27_flop/Q
   func_fast  hold into spare_g27_flop/SCD      0.219  from u_reg_file.skipped[8]$_DFF_PN0_/Q
   spread of the earliest arrivals on the leaf 0.000 ns (0.604 ns at the fast corner, 8 registers)

The freeze path lost 0.40 ns of its 1.15 ns to the ``nor2_1`` and
inverter and their 205 um and 89 um of wire. The block's worst paths are
those of release 1.4.
