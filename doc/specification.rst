RFI subtractor slice: specification
====================================

The slice removes the interference of one tracked satellite from 256
channels of one polarization. Every channel delivers a complex astronomy
sample and a complex reference sample every 25.6 us (39.0625 kS/s). The
reference sample is rotated by a steering phase and appended to a
four-sample history. A three-tap complex filter, adapted per channel by
recursive least squares (RLS), predicts the interference in the astronomy
sample, and the a priori error leaves as the cleaned output. A 130-bit
beamlet bus from the channelizer passes through the slice in exactly two
cycles. Control and status are reached over AHB-Lite on the fabric clock.

The design is one flat level, ``rfi_slice``, on IHP SG13G2, at 137.5 MHz
at the slow corner, and from release 1.7 also at 150 MHz, as two speed
grades of one layout (150 MHz speed grade). The ports, registers and the behaviour seen at them
are given in the interface description (``doc/interface.rst``). This
document gives the arithmetic, the schedule, the memories, the clocks and
the physical plan that you need to implement or verify the block.

.. contents::
   :local:
   :depth: 1

Units
-----

============================= ==================================================================
Module                        Function
============================= ==================================================================
``rfi_slice``                 Top level, SRAM instances, reset and clock-gate wrappers
``beam_in``                   Beam port registers, contract decision, history gap flags
``steering``                  Coefficient banks' evaluation, phase, sine and cosine, coarse delay
``sine_rom``                  Sine and cosine over the first eighth of the wave (129 entries)
``lane_array``, ``mult_lane`` ``LANES`` signed 18x18 multipliers, two register stages each
``operand_xbar``              Operand selection and pre-adders into the lanes
``sum_tree``                  Post-adders, accumulation, rounding and saturation
``reciprocal``                1/(lambda + alpha) by seed table and one Newton step
``update_seq``                Frame counter, modulo schedule, SRAM port control, output path
``state_init``                Initialization sweep of all SRAM words
``clean_out``                 Output registers, bypass selection
``beamlet_pipe``              Two-stage pass-through of the beamlet bus
``ahb_slave``                 AHB-Lite slave on ``hclk``
``ahb_bridge``                Four-phase request and acknowledge between ``hclk`` and ``clk``
``reg_file``                  Configuration, masks and status counters on ``clk``
``sram_256x64``               Wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
``clock_gate``                Wrapper of ``sg13g2_slgcp_1``
``sync_2ff``                  Two-stage synchronizer
``reset_sync``                Reset synchronizer with scan bypass
============================= ==================================================================

The sizing parameter is ``LANES`` on ``rfi_slice``. Two lanes serve the
output path (the filter lanes) and ``LANES`` - 2 serve the update.

The planned size is the measured size of the frozen RTL at 8 lanes
(run r03, size record), which replaces the requirement's estimate of
about 33,000 placed cells. Cells after synthesis are counted with every
module kept, which gives 58,472 cells against 58,025 in the flat netlist:

=================================== ======== ======== ===========
Group                               Estimate Planned  Flip-flops
=================================== ======== ======== ===========
Lanes                               14,000   14,029   1,120
Operand registers and crossbar      6,500    21,838   1,847
Reciprocal, steering and interfaces 7,000    14,866   3,057
Control                             5,500    7,739    1,887
Total after synthesis               33,000   58,472   7,911
=================================== ======== ======== ===========

The lanes are ``mult_lane`` and ``lane_array``. The operand registers
and crossbar are ``operand_xbar`` (7,363) and ``sum_tree`` (14,475). The
third group holds ``reciprocal`` (4,503), ``steering`` (4,228), the two
sine tables (1,195), ``beam_in`` (2,593), ``clean_out`` (868),
``beamlet_pipe`` (260), the AHB slave and bridge (454), the
synchronizers (13) and the SRAM wrappers (752). Control is
``update_seq`` (4,469), ``reg_file`` (3,105), ``state_init`` (51), the
clock gates (20) and the top level (94).

The lanes are on plan, and no excess scales with ``LANES``:

* The sum tree holds six 36-bit accumulator units, each adding up to six
  lane products by a table of 12 slots and three ages, nine ``T`` terms
  and nine held quotients of 25 bits, two division units for every ``k``
  from 4 to 15, the filter accumulators, six gain finishers and the
  ceiling, saturation and floor of nine terms. The crossbar holds 835
  operand bits next to the lanes (``P17``, taps, weights, two copies of
  ``pi17``, ``k17`` and the error) with the operand selection and the
  pre-adders of eight lanes.
* The reciprocal takes 4,503 cells on its own. Steering holds two banks
  of six 32-bit coefficients (384 bits) and four 32-bit accumulators.
  Sine and cosine each have their own table. ``beam_in`` holds 256 gap
  flags, ``clean_out`` delays the sample record through 18 stages of 41
  bits (738 flip-flops), and the SRAM wrappers hold 475 read-data
  registers.
* ``reg_file`` holds the 512 mask bits with their read multiplexer and
  four 32-bit counters. ``update_seq`` holds 1,179 flip-flops, most of
  them the SRAM write data of the matrix, weights and history.

Placement adds tie cells and repair buffers and removes some of the
synthesis buffers, and the clock tree and hold repair follow:

=============================== ========== ==========
Kind                            Placed     Routed
=============================== ========== ==========
Logic                           47,564     47,175
Flip-flops (scan)               7,909      7,909
Tie cells                       1,022      1,022
Clock tree buffers, inverters   0          1,280
Hold delay cells                9          1,185
Repair buffers                  7,464      7,971
Lockup latches and clock gates  21         21
Total                           63,989     66,563
=============================== ========== ==========

These are the counts of the released layout (run r05, 8 threads); the
size record (run r03) gives the same breakdown at 4 threads within a
few hundred cells.

Fill and antenna cells and the SRAMs are not counted. ``make census``
gives these figures for a layout. At 7 lanes the block would have 218
fewer placed cells, since the sum tree grows by more than the seventh
lane's saving, and at 6 lanes 5,002 fewer while serving only 192
channels, so ``LANES`` stays at 8.

Area plan for release 1.1
-------------------------

Release 1.0 has 66,563 placed cells against the requirement's figure of
about 33,000. The plan below recovers area at the same function: every
output stays as it is, bit for bit and cycle for cycle, with the same
ports, schedule figures, ``LANES`` range, clocks, modes, constraints,
scan structure and outline. Internal pipelines and module ports may
change. Each change is judged by the 1.0 testbench unchanged, by the
equivalence of the placed netlist with its RTL, and by the per-unit
count of ``make size-record`` and the census of ``make census``.

The estimates start from the size record (run r03) and the layout of
release 1.0. A flip-flop costs about 1.3 placed cells (its share of the
scan-enable, reset and clock trees), and a net with more than eight
loads a buffer for every seven loads past eight, because the library's
fanout limit is 8.

================ ========================== ======================================================== ========= =========
Change           Unit (1.0 cells)           What is restructured                                     Synthesis Placed
================ ========================== ======================================================== ========= =========
A1 reciprocal    ``reciprocal`` (4,503)     One Booth tree serves both products (``m y0`` in stage   -1,200    -1,300
                                            2, ``y0 dl`` in stage 4), rows cut to the bits kept
A2 sum tree      ``sum_tree`` (14,475)      Accumulator units take as many input ports as products   -3,000    -3,500
                                            arrive in one cycle, fed by multiplexers and bound by
                                            the schedule generator; widths cut to the reachable
                                            range; division units, held quotients and T terms
                                            narrowed or finished into the write word
A3 crossbar      ``operand_xbar`` (7,363)   Each lane decodes its select once per slot and chooses   -1,500    -1,800
                                            among its distinct sources only
A4 lanes         ``mult_lane`` x8 (14,005)  Two 18x9 partial products registered in place of the     -880      -1,000
                                            Booth sum and carry rows (126 flip-flops, from 140)
A5 sine table    ``sine_rom`` x2 (1,195)    One table read twice, sine and cosine in consecutive     -550      -600
                                            cycles of a granted sample
A6 matrix stage  ``update_seq`` (4,469)     ``p_stage`` (216 bits) replaced by a second read of the  -250      -330
                                            matrix word on a free SRAM cycle
A7 clock gates   every unit (5,084 enabled  Every bank of 8 or more register bits that loads in the  -7,600    -6,800
                 flip-flops)                same cycles is clocked through a clock gate in place of
                                            a hold multiplexer on each bit
B1 synthesis     all                        Synthesis at high effort in place of medium              -1,700    -1,800
B2 port buffers  placement                  No blanket buffer on every port. The ports are           0         -480
                                            registered next to their pins, but for ``scan_en``,
                                            ``test_mode`` and ``ahb_resetn``, whose trees the
                                            repair builds.
Total                                                                                                -16,680   -17,610
================ ========================== ======================================================== ========= =========

B2 was taken back after the sign-off run on the 1.1 freeze, whose
electrical check wants a buffer between a port and any logic behind it
(run r08). The A4 figure comes from a trial synthesis of one lane on its own
(1,731 cells with 140 flip-flops against 1,621 with 126). The library
has no flip-flop with an enable, so each of the 5,084 enabled flip-flops
of release 1.0 takes a multiplexer and its share of the enable's buffer
tree: a trial bank of 64 bits took 218 cells with an enable and 68 with
a clock gate, 2.3 cells a bit with the gate counted. A7 counts 2.3
cells for each of the about 3,300 bits in banks of 8 or more (the
lanes' operand registers, the crossbar's copies, the sum tree's held
terms, the write words, the masks, the coefficient banks, the
reciprocal's stages and the bus registers). After placement it loses
part of that again: a gated bank cannot share its leaf buffers with
other registers, which costs about half a buffer a bank, and a copy
from register to register that loses its multiplexer may need a hold
cell. A7 extends the clock gating that the requirements name for the
lane groups and the SRAM enables to every bank of staging registers. A5 and A6 are
estimated from the cells of the table and of the staging register. A
third back-end change, SRAM clocks 0.4 ns ahead of the registers' mean
in place of 0.2 ns, was tried on the 1.0 layout and dropped: it saved
164 hold cells but used the skew budget, as the review showed (row
AR-2 of the design review).

Why each change is exact:

* A1. Updates start at most once per interval (12, 13 or 16 cycles), and
  one update uses the tree in two cycles that are two stages apart, so
  the two uses never meet. The tree computes the same products.
* A2 and A3. Every product still reaches the same result half in the
  same cycle, and every operand the same lane in the same cycle. Only
  the multiplexing in front of the adders and the lanes changes. Widths
  are cut only where the specification's ranges bound the value. The
  accumulator of ``alpha`` keeps six ports at 8 lanes, because its six
  products arrive in one cycle.
* A4. The sum of the two partial products, the high one shifted left by
  9 bits, equals the 36-bit product, in the same cycle.
* A5. Only granted samples use ``str_sin`` and ``str_cos`` (rotation at
  cycles 5 and 6), and granted samples are at least ``II`` cycles apart,
  so the table is free in the second cycle. The phase that addresses the
  table is loaded only for a granted sample, so that a refused sample in
  the next cycle cannot change the cosine's address. The unit asserts in
  simulation that two granted samples never share the table.
* A7. A gated register loads in exactly the cycles in which its enable
  was true, so it holds the same value in every cycle. A register that
  loads one of several values under several conditions is gated with
  the OR of its conditions and keeps its data multiplexer among the
  values. The gate is the
  ``clock_gate`` wrapper, whose test enable is ``scan_en``, so every
  gated bit stays on its scan chain and shifts with the gate open.
  Bits with an enable of their own (the gap flags, single flags) keep
  their multiplexer, since a gate per bit saves nothing.
* A6. The matrix SRAMs serve only the update, with one read and one
  write a frame. The second read of the same word falls on a slot that
  no update's read or write uses, and its data reaches the transfer in
  the same cycle as ``p_stage`` did. No second read is issued from edge
  ``W + 1`` of an ``INIT`` until its sweep ends: the update that it
  belongs to would write its matrix after ``W + 1``, which the ``INIT``
  drops anyway, and the sweep owns the port. ``update_seq``'s assertion
  that no SRAM port is booked twice covers the new read.

Schedule and timing. No change moves a product, a merge, a write or the
output. A1 adds a multiplexer in front of the shared tree, inside a
stage with about 2 ns of slack. A4 puts a 27-bit carry chain into the
lanes' first stage. A5 moves the phase addition one cycle earlier, into
the cycle of the channel product. A2 and A3 add a multiplexer level but
remove adder inputs and OR trees. A7 moves each enable from a
multiplexer at the register to the gate, whose clock arrives earlier by
the latency of the branch behind it, so an enable must settle that much
sooner. The clock tree builder balances the gated branches against the
rest, within the same skew budget. An enable that comes from the
bridge's ``hclk`` holding registers (a mask or coefficient write) ends
on a gate's enable pin in place of a register's data pin. The crossing
constraints are written from those registers, so they bound the new
endpoint as they bounded the old one. The critical paths of release 1.0
(``rec_update`` to the lane operand registers, 0.64 ns of slack after
routing) are watched at every placement and must stay positive.

What the function needs. The plan leaves the routed block near 49,000
cells, above the requirement's 33,000. The rest is
what the function needs at 137.5 MHz in this library, unit by unit,
with the plan's changes made:

=========================== ========= ==============================================================
Unit                        Placed    Why it cannot be shared or time-multiplexed in 12 cycles
=========================== ========= ==============================================================
Lanes (8)                   12,800    60 update products in 12 cycles need 5 lanes at full use, and
                                      the fixed 20-cycle latency needs both filter lanes. 7 lanes
                                      save only 218 placed cells (run r03), because the sum tree
                                      grows at 13 cycles. An 18x18 product takes about 1,600 cells
                                      here, since the library has no full adder.
Sum tree and crossbar       14,800    Three updates are in flight, so pi, k, e and P17 of each are
                                      held until used. Six accumulators run in every cycle of the
                                      table, and nine quotients fall in the last 8 cycles.
Reciprocal, steering, sine  6,200     The reciprocal needs its Newton step within 5 cycles. Steering
                                      holds 12 coefficient words and four forward differences,
                                      which the bus reads and the epoch swaps.
Sample path                 3,700     ``clean_out`` holds 18 records of 41 bits, since samples can
                                      arrive in every cycle. ``beam_in`` holds 256 gap flags, which
                                      change on refused samples in any cycle.
Registers, bus and control  3,600     512 mask bits and the coefficient words are read over the bus
                                      at fixed wait states. The SRAM pin registers and write words
                                      hold one flip-flop a bit.
Back end                    7,900     About 5,000 buffers are the minimum that the fanout limit of 8
                                      needs on this netlist (scan enable 1,130, reset and data nets
                                      3,900), the clock tree about 1,400 with the gated branches,
                                      and the hold cells about 1,200, most of them on the SRAM data
                                      inputs.
Total                       49,000
=========================== ========= ==============================================================

Back-end cells and power plan for release 1.6
---------------------------------------------

Release 1.6 keeps the RTL, constraints, clocks, outline and pins of
release 1.5, with ``FREEZE_ALL`` in the base, and recovers cells and
power in the back end alone. You can measure each class on any routed
layout with ``make census``, ``make repair-causes`` and ``make
power-classes`` (the last after a sign-off run). The flow logs the cells
that each repair step adds (``build/flow/reports/*_new_cells.txt``), so
that every repair buffer gets one cause and every hold cell the pin that
it delays.

Measured on release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The base layout of release 1.5 (run r23, rebuilt in run r25 with a DEF
equal to r23's) has 41,030 cells of the design's own: 33,419 logic cells
(1,104 of them synthesis buffers), 6,671 flip-flops, 852 tie cells, 87
clock gates and one lockup latch. The back end adds 9,275: 6,547 repair
buffers, 1,519 hold cells and 1,209 clock tree cells, which gives 50,305
placed cells without the 924 spares.

Power at the workload is the sign-off run's figure on the ``workload``
bench run at the typical corner, split by class:

=================================== ======= ========= =========== ========
Class                               Cells   Internal  Switching   Total
=================================== ======= ========= =========== ========
Flip-flops and the lockup latch     6,672   27.12     3.74        30.86
Clock tree buffers                  1,209   4.79      5.41        10.20
Logic                               33,419  3.21      6.53        9.75
Repair buffers                      6,547   0.64      3.93        4.57
SRAM macros                         8       3.49      0.04        3.53
Spare cells                         924     0.49      0.00        0.49
Hold cells                          1,519   0.27      0.20        0.47
Clock gates                         87      0.26      0.03        0.29
Tie cells                           852     0.00      0.00        0.00
All                                 51,237  40.26     19.87       60.15
=================================== ======= ========= =========== ========

Power is in mW, and leakage, 0.012 mW in all, is in the totals. The
flip-flops' share is the internal power of their clock pins, which the
RTL's clock gates set. The clock tree's switching power is mostly that
of the registers' clock pins. Its internal power is that of its buffers,
777 ``sg13g2_buf_4``, 380 ``sg13g2_buf_8`` and 50 ``sg13g2_buf_16``, and
it is the largest share that the back end can change.

Each repair buffer has one cause:

========================= ====== ==================================================
Cause                     Cells  What sets it
========================= ====== ==================================================
Ports                     481    One buffer on each port, which sign-off wants
``scan_en``               1,207  6,835 loads, whose fanout floor is 976
Resets                    354    The core reset's 1,942 loads (floor 277) and the
                                 fabric reset's
Fanout limit of 8         1,391  The floor of each data net's tree
Slew and capacitance      194    Long nets, such as the SRAM addresses, beyond the
                                 floor
Timing repair             2,920  Setup repair (1,379) and the buffers that
                                 timing-driven placement put on nets beyond their
                                 floors (1,541 of its 4,035)
========================= ====== ==================================================

A tree of n loads needs at least (n - 8) / 7 buffers, rounded up, under
the fanout limit of 8. The hold cells by the pin that they delay: 838 on
SRAM ``A_DIN`` (426 pins, up to five cells a pin), 51 on the other SRAM
inputs, 427 on register ``D`` pins, most of them behind the input ports,
104 on scan inputs, 72 in front of output ports and 31 in front of
buffers and inverters. 935 of them are ``sg13g2_buf_1``, which hold
repair strung in chains.

Changes
~~~~~~~

Each change below is made in the flow, the floorplan scripts or the
clock tree. Each was judged on trial layouts of the 1.6 base (run r25)
before the layout that is signed off was built, and the expected
figures are those of the last trial.

=============================== ============================================= ========================== ===============================
Class                           Change                                        Floor                      Expected
=============================== ============================================= ========================== ===============================
Hold on SRAM inputs             Hold repair takes delay cells alone           One delay cell a pin       About 550 on ``A_DIN``, from
                                (``sg13g2_dlygate4sd1_1`` to ``sd3_1``), no                              838
                                chains of ``sg13g2_buf_1``. The SRAM clocks
                                stay 0.2 ns ahead of the registers' mean.
Hold on register and scan       Delay cells alone, as above. Chains keep      None: the ports' zero      About 600, from 681
inputs and ports                their placement order.                        minimum delays and the
                                                                              leaves' spread set it
``scan_en`` tree                Built by the flow from the loads' places at   976                        978, from 1,207
                                the floor, 8 loads a buffer, cells sized by
                                the span of their loads, and held from later
                                repairs.
Long nets and timing repair     Timing-driven placement weights nets but      The fanout floor of each   Timing repair about 1,750, from
                                keeps none of its buffers. Net repair uses    data net                   2,920
                                buffers, not inverter pairs. Setup repair
                                sizes and buffers without copying gates or
                                building logic anew, and gives slack beyond
                                its margin back for area. The clock tree
                                stage repairs to 0.1 ns, since the global
                                routes read better than its estimates.
Over-sized cells                After setup repair on the global routes,      The setup margin           About 1,000 cells sized down
                                cells with slack are sized down to the
                                0.2 ns margin.
Clock tree                      Leaf buffers are ``sg13g2_buf_2``, and the    One leaf buffer for 8      About 1,770 cells, from 1,209,
                                tree takes ``sg13g2_buf_2`` to                sinks                      and clock tree power about 8.4
                                ``sg13g2_buf_8``, without ``sg13g2_buf_16``.                             mW, from 10.2
Closure on the routed layout    The routed stage repairs hold first and       Setup 0.2 ns, hold 0       One or two rounds
                                setup last, to 0.3 ns, and repeats the round
                                until setup keeps 0.2 ns and hold is met on
                                the extracted wires, at most three times.
=============================== ============================================= ========================== ===============================

Expected totals against release 1.5's base, from the last trial (F1 of
run r25):

========================================= ============ ============ =============
Figure                                    Release 1.5  Expected     Target
========================================= ============ ============ =============
Hold cells                                1,519        1,145        1,000 or less
Repair buffers                            6,547        5,625        5,500 or less
Clock tree cells                          1,209        1,766
Placed cells without spares               50,305       50,237       48,800 or less
Power at the workload (mW)                60.15        58.11        58.3 or less
========================================= ============ ============ =============

The smaller leaf buffers are the one change that moves power much. A
``sg13g2_buf_2`` takes about half the internal energy of a
``sg13g2_buf_4`` for each edge, and the registers' clock pins see a
slower edge, which the library prices only a little higher. They cost
cells, because a smaller buffer drives a shorter wire, so the tree has
about 560 cells more. The placed-cell target is not in reach of the back
end alone. The design's own cells are 41,030, and the floors of the
ports, ``scan_en``, reset and data trees add about 2,400 more. The clock
tree and one hold cell for each pin that needs one add about 2,700.
That leaves about 2,700 cells for timing repair and long nets, against
the 3,100 that the trials needed.

Weighed and not taken:

* SRAM clocks 0.25 or 0.3 ns ahead of the mean: 60 to 120 hold cells
  fewer than at 0.2 ns, but the skew over all sinks rose to 0.549 ns at
  0.3 ns (trial M), and the budget of 0.2 ns of lead and 0.4 ns of
  spread no longer holds (design review BR-1).
* Timing-driven placement's own buffers, with setup repair limited to
  the failing paths: setup after the tree missed by up to 1.2 ns, and
  the routed layout by 0.1 to 0.2 ns (trials D, E, J, K and Q).
* ``sg13g2_buf_2`` leaves under a tree of ``sg13g2_buf_4`` to
  ``sg13g2_buf_16``: about 210 clock cells fewer, but 0.5 mW more
  (trial T).
* A core reset tree built like the ``scan_en`` tree: 88 reset buffers
  fewer, but 58.4 mW, over the target (trial F2).
* No hold repair before global routing: 25 hold cells fewer, and hold
  missed by 0.54 ns until then (trial U).

150 MHz speed grade
-------------------

From release 1.7 the block comes in two speed grades, one layout
signed off under two configurations. The function, the ports and the
cycle behavior at the ports are the same in both.

=========================== ======================= =======================
Figure                      137.5 MHz grade         150 MHz grade
=========================== ======================= =======================
Configuration               ``rfi_slice``           ``rfi_slice_150``
Core period ``clk``         7.272 ns                6.666 ns
Cycles per sample period    3,520                   3,840
Channel load, 8 lanes       0.873                   0.80
Hand-off constraints        ``rfi_slice_137p5_*``   ``rfi_slice_150_*``
=========================== ======================= =======================

Everything else is shared. Setup uncertainty is 0.22 ns, hold
uncertainty 0.05 ns and the derates 5%, at the slow corner (1.08 V, 125
C). The port budgets stay in ns (beam input 2.6 ns, beamlet bus 2.9 ns
in and 3.3 ns out, cleaned output 3.6 ns, epoch 3.3 ns), ``hclk`` stays
at 50 MHz with its AHB-Lite budgets of 9 ns, and scan shift stays at 25
MHz on eight chains. The cleaned output leaves 20 cycles after its input
and the beamlet bus takes two cycles in both grades, so both latencies
are shorter in ns at 150 MHz.

The constraints read the core period from ``CORE_PERIOD``. Each
configuration gives it to its modes, and the flow takes it from
``rfi_slice_150``, so that the layout is closed at 6.666 ns and
synthesis maps the logic for that period. The core clock of ``func``
takes that value, and so does every bound that follows from it (the
bridge crossings, the ``rst_n`` bound, the ``scan_out`` bound and the
lockup latch hop) in both modes. The clocks of ``shift`` stay at 40 ns.
The power workload runs the bench at each grade's period.

Measured on release 1.6 at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at 6.666 ns, the 1.6 layout misses setup in the functional mode
at the slow corner by up to 0.361 ns, with a TNS of -36.7 ns over 308
endpoints (run r28). Every other mode, corner and check passes. ``make
path-groups`` gives the worst path into each failing endpoint, by unit
and cause. It finds 309 endpoints, one of them at -0.0004 ns, which
sign-off rounds to zero, and its worst paths add up to -36.9 ns:

=============================================== ========= ========== ========== ==============================
Path group                                      Endpoints Worst (ns) TNS (ns)   Cause
=============================================== ========= ========== ========== ==============================
Slot counter to operands, taps and quotients    181       -0.361     -24.1      Decode of the frame slot, 20
                                                                                to 28 stages, capture clock
                                                                                0.2 to 0.3 ns early
Lane products and sum tree, inside their units  77        -0.190     -5.7       Logic depth and capture clock
Register file and operand crossbar to lanes     23        -0.300     -4.4       Forgetting-factor copies into
                                                                                the lanes' operand registers
Reciprocal and its neighbors                    19        -0.252     -1.7       Capture clock
Steering and beam input                         9         -0.190     -1.0       Capture clock
SRAM read paths                                 0         +0.43                 Clock to ``A_DOUT``, lead 0.2
                                                                                ns
=============================================== ========= ========== ========== ==============================

Wires and fanout set no failing path (0.05 ns of wire delay and two
repair buffers on a path on average). The paths are long, 28 stages on
average, and on 298 of them the capture clock comes 0.15 ns or more
before the launch clock. The cause that they share is the slack that
the 1.6 flow gave back for power. At 7.272 ns all of them had between
+0.245 and +0.606 ns, because the flow repairs setup to its margins
(0.2 ns at placement, 0.1 ns after the tree, 0.3 ns on the routed
layout) and gives the rest back for area and power. Cutting 0.606 ns
from the period takes that whole band below zero.

Plan
~~~~

Each area below was weighed against the measured paths. The flow as it
is and release 1.5's clock tree were judged on trial layouts of the
whole flow at 6.666 ns (run r29), and the expected figures are those of
trial P0. The RTL and the floorplan were left as they are, since no
measured path needs a change there. Sign-off's setup figure on P0
is +0.190 ns, and the flow's own figure, on the kit's Liberty and the
flow's extraction, is +0.259 ns. The routed stage's rounds stop when the
flow's figure keeps 0.2 ns, which P0 did after one round. The grade's
target is +0.1 ns, which keeps room for a later metal-only ECO.

=============================== ============================================== ==================== ==================
Area                            What the grade does                            Path groups          Expected
=============================== ============================================== ==================== ==================
Flow                            Closes the layout at 6.666 ns with the 1.6     All                  Setup +0.19 ns,
                                flow as it is. The repair margins are in ns                         hold +0.10 ns
                                and stay: they cover the uncertainty and the
                                flow's estimate against the extracted wires,
                                and neither changes with the period. The
                                slack beyond the margins is still given back,
                                because power is the binding target at 150
                                MHz.
RTL                             No change. Copies of the slot counter would    Slot counter         Not needed
                                take the decode's load off ``slot[0]`` to
                                ``slot[3]``, the start of every path within
                                0.3 ns of the limit at 6.666 ns, but the flow
                                closes them at +0.19 ns without.
Floorplan                       No change. No failing path is set by wires,    None                 Wirelength as 1.6
                                and the SRAM read paths keep +0.3 ns, so the
                                units and the SRAMs stay where they are.
Clock tree                      No change: ``sg13g2_buf_2`` leaves under       Capture clock        Power 63.3 mW
                                ``sg13g2_buf_2`` to ``sg13g2_buf_8``, the                           of 64.0
                                SRAM clocks 0.2 ns ahead of the registers'
                                mean.
=============================== ============================================== ==================== ==================

The clock tree of release 1.5 (``sg13g2_buf_4`` leaves under
``sg13g2_buf_4`` to ``sg13g2_buf_16``) was weighed in trial P1. It
halves the registers' spread (0.217 ns against 0.398 ns) and gives 0.3
ns less insertion delay, but setup improves only by 0.004 ns, since the
flow sizes the paths to its margin either way, and hold is 0.02 ns
worse. It costs 1.7 mW, which takes power to 64.98 mW, over the grade's
64.0 mW. The smaller leaves therefore stay.

Expected figures of the 150 MHz layout, from trial P0, against release
1.6 at 137.5 MHz (run r26), and the targets of release 1.7:

========================================= ============ ============ ===============
Figure                                    Release 1.6  Expected     Target
========================================= ============ ============ ===============
Setup at 6.666 ns, worst (ns)             -0.361       +0.190       +0.1 or more
Hold, worst (ns)                          +0.112       +0.100       0 or more
Clock skew, all sinks (ns)                0.427        0.482        0.6 or less
Registers' spread (ns)                    0.341        0.398        0.4 or less
SRAM lead over the registers' mean (ns)   0.160-0.273  0.102-0.286  0.2 planned
Insertion delay (ns)                      2.079        1.905        2.7 or less
Power at the workload (mW)                58.11        63.26        64.0 or less
Static IR drop, VDD and VSS               0.31%        0.33, 0.31%  3% or less
Current density, VDD and VSS              45%          44, 40%      100% or less
Design's own cells                        41,701       42,165
Hold cells                                1,145        1,022        1,000 or less
Repair buffers                            5,625        5,817        5,500 or less
Clock tree cells                          1,766        1,678
Placed cells without spares               50,237       50,682       51,500 or less
Cell area with spares (um2)               850,643      863,954      870,000 or less
========================================= ============ ============ ===============

The design's own cells are the logic, flip-flops, tie cells, clock gates
and the lockup latch. Synthesis at 6.666 ns maps 466 logic cells more
than at 7.272 ns (34,546 against 34,080), which is most of the rise of
the placed cells. The hold-cell and repair-buffer targets are those of
release 1.6's plan, which neither release meets, and they stay open.
The power, cell and area targets are the grade's own: release 1.6's
figures with room for the faster clock.

Power at 150 MHz is 5.15 mW above release 1.6's at 137.5 MHz, about
what the 9% higher frequency gives (5.3 mW), so the power target leaves
0.74 mW of headroom. The current density and IR drop are measured on
the new layout, whose worst grid segments are not those of release 1.6,
so they do not scale with the power. The SRAM hold figures at the fast
corner rest on the kit's fast SRAM view, which is given at -55 C only
(design review BR-7).

The 150 MHz layout also serves the 137.5 MHz grade, with 0.606 ns more
setup slack, the same hold and about 58 mW at the workload. In that
grade the transition limit of a metal-only ECO is 0.727 ns, and in the
150 MHz grade 0.667 ns (Spare cells, Reach).

Derivative on four 512x64 SRAMs
-------------------------------

From release 1.8 the block also comes as a derivative for a chip that
carries four slices and wants a smaller one. The derivative holds the
state of the 256 channels in four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
instances (784.48 x 191.34 um each) in place of eight
``RM_IHPSG13_1P_256x64_c2_bm_bist``. It is the same module
``rfi_slice`` from the same RTL files, with the same ports, function and
cycle behavior at the ports. The define ``RFI_SRAM512``, which the
derivative's design file ``designs/rfi_slice_sram512.json`` gives, picks
the memory organization, an initialization sweep that ends at the base's
cycles (Sweep below) and two changes that hold the derivative's power to
its target (Power below). The derivative is built with 8 lanes, and its RTL stops
elaboration for any other lane count. It is laid out on its own outline
and signed off at 137.5 MHz under ``signoff/rfi_slice_sram512.toml``.
There is no 150 MHz grade of the derivative (Read path below).

================================= ========================== ==========================
Figure                            Base (releases 1.0 to 1.7) Derivative
================================= ========================== ==========================
SRAMs                             8 x 256x64                 4 x 512x64
SRAM area                         745,444 um2                600,410 um2
Words of one channel's state      1 in each SRAM             2 in each SRAM
Clock to ``A_DOUT``, slow corner  5.04 to 5.29 ns            6.31 to 6.56 ns
Initialization sweep              256 cycles, every word     256 cycles, one marked word
                                                             of the weights and matrix
Output records in ``clean_out``   18-stage line              18-entry rotating buffer
Gap flags in ``beam_in``          256 enabled flip-flops     32 gated banks of 8
Speed grades                      137.5 MHz and 150 MHz      137.5 MHz
Configuration                     ``rfi_slice``,             ``rfi_slice_sram512``
                                  ``rfi_slice_150``
================================= ========================== ==========================

Memory map
~~~~~~~~~~

Word 0 of channel ``c`` is at address ``2c`` and word 1 at ``2c + 1``.
The two matrix SRAMs are always accessed together at one address, so
their words form 128-bit pair words (``u_pmat0`` gives bits 63:0,
``u_pmat1`` bits 127:64). Every term keeps the bit order of the base's
wide word (Memories), I below Q.

========= ====== =============================================== =========
Instance  Word   Contents (bit ranges)                           Bits used
========= ====== =============================================== =========
u_hist    0      ``x'(n-1)`` [31:0], ``x'(n-2)`` [63:32]         64
u_hist    1      ``x'(n-3)`` [31:0], ``x'(n-4)`` [63:32]         64
u_pmat0,1 0      P01 [47:0], P02 [95:48], P12 I [119:96]         120 of 128
u_pmat0,1 1      P00 [23:0], P11 [47:24], P22 [71:48],           97 of 128
                 P12 Q [95:72], mark [127]
u_wgt     0      W0 [39:0], fill count [42:40], W1 I [62:43],    64
                 mark [63]
u_wgt     1      W1 Q [19:0], W2 [59:20]                         60 of 64
========= ====== =============================================== =========

The fill count is in the weight word that the output path reads first,
so that it is in by the record at edge 8. The diagonal terms are in the
matrix word that is written last, so that ``FLOOR`` and ``DELTA`` are
applied at F + 35, as in the base. The marks are set by the sweep alone
(Sweep below). Unused bits are written as 0. Every
write covers a whole word, so no write needs ``A_BM``, and the wrapper
ties it high.

``sram_512x64`` is the same kind of wrapper as ``sram_256x64``. It gates
the macro clock with the enable, ties the BIST pins off and ``A_DLY``
high, and ``test_mode`` holds ``A_MEN`` low. Every ``A_DOUT`` bit goes
straight into a pin register, which loads after every read. A second
register keeps word 0 of a pair when word 1 lands, so that from the
second cycle after the pair ``update_seq`` reads the channel's whole
state as the base's wide word. Any reader's word 1 reloads that
register, so a consumer takes the pair in the cycle after it lands, and
the output path takes the fill count into a register of its own from
the pin register, in the cycle after word 0 lands.

Port schedule
~~~~~~~~~~~~~

Every state access is a pair of words of one channel, word 0 in one
cycle and word 1 in the next. Cycles count as in Throughput and the
update schedule: an access at cycle t loads the port registers at edge
t, and a read's word is in the pin register after edge t + 2. An update
that starts at frame boundary F books these pairs:

===================== ========== ============ ==========================================
Access                Memory     Cycles       Use
===================== ========== ============ ==========================================
State read            History,   F, F + 1     Every granted sample. Taps and P17 from
                      matrix                  the pins at F + 4, new history word and
                                              the matrix's mark noted at F + 4
History write         History    F + 6, 7     Every granted sample
Matrix read again     Matrix     F + 20, 21   Updated samples and marked matrices. Old
                                              P taken at F + 24
Weights read again    Weights    F + 23, 24   Old W and fill taken at F + 27
Weights write         Weights    F + 30, 31   Every granted sample
Matrix write          Matrix     F + 34, 35   Updated samples and marked matrices.
                                              Word 0 loads its data at F + 34, word 1
                                              at F + 35
===================== ========== ============ ==========================================

The output path of every granted sample reads a history pair and a
weight pair, each in the first pair of free cycles that starts in cycles
2 to 5 of the sample. A slot that the update books stays closed to the
output path when no update is in flight, so its reads fall on the same
cycles whatever the traffic. ``scripts/port_schedule.py`` reads the
bookings from ``update_seq``, checks them and prints the table below
(``make port-schedule``). Slots count cycles after F modulo 12, and the
three updates in flight are A, B and C, started at F, F - 12 and F - 24:

====  ================  ==================  ==================
Slot  History           Matrix (both)       Weights
====  ================  ==================  ==================
0     A read w0 (F+0)   A read w0 (F+0)     C reread w1 (F+24)
1     A read w1 (F+1)   A read w1 (F+1)     free
2     free              free                free
3     free              free                free
4     free              free                free
5     free              free                free
6     A write w0 (F+6)  free                C write w0 (F+30)
7     A write w1 (F+7)  free                C write w1 (F+31)
8     free              B reread w0 (F+20)  free
9     free              B reread w1 (F+21)  free
10    free              C write w0 (F+34)   free
11    free              C write w1 (F+35)   B reread w0 (F+23)
====  ================  ==================  ==================

=======  =  =  =  =  =  =  =  =  =  =  ==  ==
Phase    0  1  2  3  4  5  6  7  8  9  10  11
=======  =  =  =  =  =  =  =  =  =  =  ==  ==
History  2  2  2  5  4  3  2  2  2  5  4   3
Weights  2  2  2  5  4  3  2  2  5  4  3   2
=======  =  =  =  =  =  =  =  =  =  =  ==  ==

The second table gives, for a sample whose cycle 0 falls in slot p of
the frame, the cycle of the sample in which each output pair starts. It
meets the conditions below.

* No port is booked twice in a cycle. Every update books the same slots
  modulo 12, and the output path takes only slots that no update books.
* The output path's reads fit the constant latency of 20 cycles. The
  pairs start by cycle 5, so the taps and weights are captured by edge
  9, two cycles before the first filter product. The fill count is
  taken from the pin register into a register of its own one edge after
  word 0 lands, by edge 8, when the record takes it (from the pin
  register itself when the weight pair starts at cycle 5). The script
  replays every read at every phase with an update started at every
  frame boundary, and checks that each consumer takes its own words.
* Write-back ends by F + 36. The last write is loaded at F + 35, and the
  macro writes it at edge F + 36.
* No more than three channels are in flight. An update's accesses span
  F to F + 35, 36 cycles, and updates start 12 or more cycles apart.
* ``INIT`` cancels by the base's rule: an update keeps each write whose
  port load falls at edge W + 1 or earlier. Because the writes fall on
  other cycles (the history at F + 6 and 7 in place of F + 11, the
  weights at F + 30 and 31 in place of F + 35), the derivative keeps some
  writes that the base drops, and a command can cut a pair between its
  words. Neither can be seen at the ports: every such write is made
  before the sweep's first, the sweep then writes the word of each pair
  that carries the mark, and the only reads before it are those of
  samples granted up to W, which belong to other channels. ``NEGALPHA``
  and ``FLOORED`` count with the matrix's word 1 at F + 35, and only for
  an updated sample, so they count exactly the updates that the base
  counts. A marked matrix written back by a sample that is not updated
  counts in neither.
* The sweep writes one word of every channel in the weight and matrix
  SRAMs, in the base's 256 cycles.

The copies of the taps and P17 load at F + 4, one cycle later than in
the base, and the products of cycle 4 take their operands from the pin
registers. That path crosses from the matrix SRAMs' pin strip to the
lanes in one cycle, which the base avoids at 8 lanes. It is judged at
the first placement (run r32). The weights' word 0 is written at F + 30
from W0 and W1, which are formed at F + 28 and 29, and word 1 at F + 31
from W2, formed last at F + 30. The update takes ``x'`` and the coarse delay at edge 12 of
the sample in place of edge 11, so that they are still there at F + 4
for a sample that starts its update 20 cycles after it arrives. The lane
schedule, the division schedule and every other timeline of the update
are those of the base. All of these changes, and the clock settings
below, apply only under ``RFI_SRAM512`` and the derivative's flow
settings. The base's RTL elaborates as before, and its layout is rebuilt
byte for byte from this RTL (runs r34 and r36).

``update_seq`` asserts in simulation that no port is booked twice, that
each output pair starts by cycle 5, that every write of an update is
done when its record leaves at F + 36, and that no consumer takes a
word as state that has not been written since the last sweep began
(Sweep below).

Sweep
~~~~~

A 512x64 macro writes one word a cycle, so it cannot rewrite both words
of 256 channels in the base's 256 cycles. The derivative's sweep
therefore writes one word of each channel, and a mark in that word makes
the other word of the pair read as its initial value. The sweep keeps
the base's timing exactly. After ``INIT`` it drains for 8 cycles and
then loads the ports for 256 cycles, channel ``c`` at edge W + 10 + c,
so a sample taken at W + 265 is granted, and ``BRIDGE.core_ready`` rises
258 cycles after ``rst_n``, as in the base. What an ``INIT`` cancels is
the base's (Port schedule).

========= ====== ============================================ ==============================
SRAM      Word   The sweep writes                             The other word
========= ====== ============================================ ==============================
Weights   0      W0 = 0, fill 0, W1 I = 0, mark (bit 63) set  W1 Q and W2, read as 0 while
                                                              the mark is set
Matrix    1      P00 = P11 = P22 = ``DELTA``, P12 Q = 0,      P01, P02 and P12 I, read as 0
                 mark (bit 127 of the pair) set               while the mark is set
History   none                                                Both words stay as they were
                                                              (see below)
========= ====== ============================================ ==============================

The sweep writes ``DELTA`` as the register holds it, which no AHB write
can change during the sweep, so the matrix starts as the base's does.
Every update write leaves the mark at 0, as an unused bit. The mark is
read where the old state is taken for the write data, and noted at
F + 4 for a record whose state read found it (below), so the read path
and the output path are unchanged:

* The matrix's second read, taken at F + 24, takes P01, P02 and P12 I
  as 0 when the mark is set in word 1, which is then in the pin
  register.
* The weights' second read, taken at F + 27, takes W1 Q and W2 as 0
  when the mark is set in word 0, which is then in the first-word
  register.

The substitution is an AND gate between those registers and the update's
write-data registers, a register-to-register path of one cycle. No logic
is added between ``A_DOUT`` and the pin registers.

A granted sample that is not updated reads its matrix again and writes
it back (F + 20 and 21, F + 34 and 35) when its state read found the
mark, which ``update_seq`` notes with the sample's record at F + 4. It
writes the old P exactly as it took it at F + 24, so its matrix keeps
the value that the base holds, and the mark is cleared. Its write-data
registers do not load the datapath's final matrix, so no floor,
saturation, ceiling rule or ``DELTA`` I applies to it, and neither
``NEGALPHA`` nor ``FLOORED`` counts it. A sample that is not updated and
finds no mark leaves its matrix alone, as in the base, so after a sweep
only each channel's first sample adds matrix accesses. Those slots of
the matrix were already booked by every update and are never used by
the output path, so the port schedule does not change.

The other consumers need no substitution, because of the fill count.
The sweep writes a fill of 0, and each granted sample writes its
history at F + 6 and 7 and its weights at F + 30 and 31. The first
granted sample after the sweep finds the mark and writes the matrix at
F + 34 and 35. A sample is filtered only at an effective fill of 4, and
updated only if it is filtered. By then four granted samples of the
channel have completed their write-backs since the sweep, so:

========================== ============================== ==================================
Consumer                   Words                          Why it never takes a stale word
========================== ============================== ==================================
Output path, weight pair   Word 0 (fill), word 1          The fill comes from word 0, which
                                                          the sweep wrote. The weights are
                                                          used only at fill 4, after four
                                                          weight write-backs.
Output path, history pair  Both words                     Used only at fill 4. The four
                                                          entries were then shifted in by
                                                          four samples after the sweep.
State read at F, F + 1     History and matrix, both       Taps and P17 are used only by an
                           words                          updated sample, after four
                                                          history write-backs and the
                                                          first sample's matrix write.
New history word at F + 4  History, both words            Entries beyond the fill may be
                                                          stale. They stay beyond the fill
                                                          as they move, and leave the word
                                                          before the fill reaches 4, as
                                                          entries older than a gap do in
                                                          the base.
Matrix read again          Word 1; word 0 unless marked   Substituted (above)
Weights read again         Word 0; word 1 unless marked   Substituted (above)
========================== ============================== ==================================

The SRAMs therefore hold other values than the base's in words that no
consumer uses, which the ports cannot show. In simulation a history word
that was never written since power-up is unknown, and the output path
of a sample that is not filtered forms its error from it, but the
cleaned output then takes the sample unchanged, so no unknown reaches a
port.

``INIT`` and the core reset:

* An update write kept by ``INIT`` has its port load at W + 1 or
  earlier, before the sweep's first at W + 10. If the command cuts a
  pair, the sweep rewrites the word with the mark, so the word that was
  written alone is read as initial (weights, matrix) or lies beyond a
  fill of 0 (history).
* A core reset at any frame slot clears the port registers at once, so
  no write follows it, and the sweep after it writes every channel's
  marked words before the first grant.
* A second ``INIT`` while a sweep runs gets ERROR, as every core access
  then does. One written after the sweep ends starts a new drain and
  sweep, which cancels by the same rule.
* The first sample after the sweep may be of channel 255, whose words
  the sweep writes at edge W + 266. Its output path's reads start at W +
  267 or later.

Scan and test: the flip-flop that drives the mark is on the scan chains
like every other, and ``test_mode`` still holds every ``A_MEN`` low. The
sweep's address counter has 8 bits, as in the base.

The candidates weighed were these. Per-channel flags in flip-flops,
with the matrix written by every sample as here, need 256 flags and a
256-to-1 read at each of the two second reads, about 430 to 770 cells
against the 758 left under the cell target, and 256 more clocked bits.
A sweep behind a frontier in the ports' free slots gains nothing, since
no sample may be granted before W + 265 in any case. The mark costs one
flip-flop and about 180 AND gates, and halves the sweep's SRAM writes.
The extra matrix rereads and writes come only from the first sample of
each channel after a sweep. In a first layout in which every sample
that was not updated wrote its matrix back, the SRAMs took 0.42 mW more
at the workload (run r39), which is why only a marked matrix is written
back.

``update_seq`` checks the scheme in simulation. It keeps, for every
word of the weight and matrix SRAMs, whether it has been written since
the last sweep began, and for every channel how many history writes it
has had since then. It asserts that the output path filters, and an
update takes taps and P17, only with four history writes of the channel;
that the weights are used by a filtered sample only when both words
have been written; that the matrix's state read of an updated sample
finds both words written; and that each second read takes word 1 or
word 0 only when written, unless the mark substitutes it.

Read path
~~~~~~~~~

At the slow corner (1.08 V, 125 C) the 512x64 gives ``A_DOUT`` 6.31 to
6.56 ns after ``A_CLK`` (falling and rising data) for a clock transition
of up to 0.19 ns and up to 0.034 pF on the pin, against 5.04 to 5.29 ns
for the 256x64. With one flip-flop on each pin the worst is about 6.47
ns, and ``A_DOUT`` switches in 0.05 to 0.08 ns. The budget of the path
into the pin register:

=============================================== ============ ============
Item                                            Base         Derivative
=============================================== ============ ============
Period                                          7.272        7.272
Setup uncertainty                               -0.220       -0.220
Setup of ``sg13g2_sdfrbpq_1``                   -0.36        -0.36
Clock to ``A_DOUT``, with the 5% derate         -5.49        -6.79
Wire into the pin register                      -0.05        -0.05
Left for the clock                              1.15         -0.15
=============================================== ============ ============

Times are in ns. What the clock can give is the delay of the pin
registers' clock behind their own SRAM's ``A_CLK``, after the branch
that the two share, less the derates on the two branches. The flow
therefore hangs each SRAM's pin-register gate on the SRAM's own clock
branch, moves it up that branch while the lag stays above its target,
and fills the rest with ``sg13g2_buf_1`` delay buffers (``sram_read_lag``
in ``flow/designs/rfi_slice_sram512.tcl``, 0.30 ns on the tree's
placement estimates). The two clocks then share all but their last
stages, and the read path keeps about the lag less 0.16 ns. The
first-word registers take their data from the pin registers, not from
``A_DOUT``, so they stay on the normal tree. The SRAM clocks keep the
base's lead over the registers' mean, 0.2 ns, and the read registers
stand in the 24 um strip at the pins. Trials on the routed layout (run
r33):

=============================== ============= ============= =========== ===========
Lag asked (on the estimates)    Routed lag    Read paths    Skew        Spread
=============================== ============= ============= =========== ===========
0.45, gate on the normal tree   0.46 to 0.61  +0.29         0.674       0.573
0.30, gate on the SRAM branch   0.36 to 0.46  +0.19 to 0.26 0.545       0.433
0.26, gate on the SRAM branch   0.30 to 0.41  +0.155        0.526       --
=============================== ============= ============= =========== ===========

Times are in ns, the read paths by the flow's routed extraction, which
sign-off's figure matched within 0.01 ns. At 0.30 ns the read paths keep
about 0.1 ns over their +0.1 ns target and the skew 0.05 ns under its
0.6 ns. The skew is the latest read registers against the earliest SRAM
clock pin, so it grows with the lag and with the spread of the four SRAM
clocks (0.11 ns), which moving the SRAM gates on free tree nets did not
narrow.

The clock tree stage sets the lags on placement estimates, and routing
can leave one a whole ``sg13g2_buf_1`` (0.135 ns as routed) over its
target. From release 1.9 the ECO's first round therefore times the
routed clocks on the extracted wires and takes a read delay buffer out
ahead of the pin registers that set the skew, when the skew from the
latest read register to the earliest SRAM clock passes 0.55 ns and the
lag stays at 0.30 ns or more (``sram_skew_limit``). On the layout of
release 1.9 this took ``u_pmat0``'s lag from 0.445 to about 0.31 ns and
the skew from 0.677 to 0.556 ns (run r40). Delaying the earliest SRAM
clock instead would have cost its read path the same 0.135 ns, and in a
trial left it at +0.09 ns.

The SRAM's views measure slew between 30% and 70% of the swing with a
derate of 0.5, the cells' between 20% and 80%, and the sign-off converts
between them where the flow's timing does not. The sign-off therefore
reads an SRAM input about 2.14 times as slow as the flow (``A_MEN`` of
``u_pmat1``: 0.675 against 0.316 ns, run r38), and the ECO puts a
``sg13g2_buf_4`` in front of any SRAM input whose slew passes 0.25 ns on
the flow's extraction (``sram_input_slew``), which keeps about 10% of
the 512x64's 0.595 ns in hand.

At 150 MHz (6.666 ns) the same path would lack 0.606 ns more, and the
lag would have to reach about 0.9 ns, which the skew budget of 0.6 ns
cannot hold, since the skew grows with the lag.
The derivative therefore has no 150 MHz grade.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM lead makes hold at the SRAM inputs easier, since the data are
launched by registers that are clocked later, by about 0.2 ns at the
slow corner and about half that at the fast corner, where the clock
buffers are faster. The 512x64 needs the same hold as the 256x64 on ``A_DIN`` (0.41 to 1.22 ns
at the slow corner, 0.07 to 0.48 ns at the fast corner, by transitions)
and up to 1.38 ns (slow) and 0.67 ns (fast) on ``A_ADDR``. ``A_BM`` is
tied high and has no path. The fast figures come from the kit's fast
SRAM view, which is given at -55 C only. The derivative has 256 ``A_DIN``
pins against 512 in the base, so hold repair needs about half the delay
cells on them.

Outline
~~~~~~~

The outline is found by the method of the Outline section: the cell
area at the first placement with scan flip-flops, before the clock tree
and repair, plus the SRAMs, at 52% of the core, with the core height a
whole number of 3.78 um rows and the width a whole number of 0.48 um
tracks, and the base's margins. The plan started from release 1.7's
816,000 um2 of cells, which gave 356 rows, and the derivative's first
placement of 812,902 um2 on that outline came to 51.7%. The outline is
fixed from that placement (run r32, ``scripts/outline.py``):

===================================== ==================================
Item                                  Value
===================================== ==================================
Cells at first placement (run r32)    812,902 um2
Four SRAMs                            600,410 um2
Core at 52%                           2,717,907 um2
Core height, 355 rows of 3.78 um      1,341.90 um
Core width, 4,222 tracks of 0.48 um   2,026.56 um
Core area                             2,719,441 um2 (52.0% at r32)
Margins west, east, south, north      10.08, 10.23, 11.34, 11.34 um
Die                                   2,046.87 x 1,364.58 um
Die area                              2,793,118 um2 (goal 2,720,000 to
                                      2,860,000)
===================================== ==================================

The die and core stand in ``flow/designs/rfi_slice_sram512.tcl``, and
the target check holds the start utilization to 51.5% to 52.5%.

Floorplan
~~~~~~~~~

The SRAMs stand in two rows of two, pin edges facing the center band:
``u_pmat0`` (west) and ``u_pmat1`` (east) on the north core edge in R0,
``u_hist`` (west) and ``u_wgt`` (east) on the south core edge in MX.
West SRAMs are flush with the west core edge and east ones with the east
edge. The data flow decides the places. The history feeds the taps of
the steering and filter path, which starts at the beam input on the west
edge. The weights feed the filter, whose error leaves through
``clean_out`` on the east edge. The two matrix SRAMs are read and
written together by the update lanes, which fill the middle of the
center band, and they face it from the north across their whole width.
Between the rows a center band of 959.2 um holds all the logic, and
a spine of 457.6 um runs between the west and east SRAMs of each
row, where the clock root and the bus interface sit at the south end.

Each SRAM has a halo of 4.8 um and its read registers, 128 of them, are
fenced into a 24 um strip along its pin edge, so that the read path
ends at the pin (Read path). With one row at each core edge there are no
channels between SRAM rows, so the base's channel figures do not apply,
and every SRAM's 140 signal nets reach the logic straight across its
pin edge. The corners of each SRAM on the spine side keep the base's
30 um partial blockages.

The beamlet bus never crosses an SRAM. Its pins are at one height on the
west and east edges of the center band, its first register stage is
fenced within 100 um of the west pins and its second within 100 um of
the east pins, and the hop between runs on Metal3 and Metal5 across the
center band. The manufacturability rules apply unchanged: every fifth
Metal5 track is a keep-out band 0.62 um wide across the die, and clock
nets above the leaf buffers route on Metal4 and Metal5 only. The clock
root is the south pin in the spine, and the trunks run up the spine and
across the center band.

Pins keep the base's names, edges and order. West pins (beam input and
beamlet input, 204 bits) and east pins (cleaned output and beamlet
output, 172 bits) are on Metal3 in the center band, 20 um clear of the
SRAM rows. South pins (117 bits) are on Metal2 across the spine. The
north edge has no pins. The pin list of the derivative
(``flow/designs/rfi_slice_sram512_pins.csv``) is the base's list
(``flow/pins.csv``) with the positions spread over the new edges by
``make pin-list``, and ``make pin-lists-check`` holds it to that. The
west pins span y = 223.0 to 684.2 um, the east pins y = 226.8 to 850.1
um and the south pins x = 814.6 to 1,230.7 um.

The power grid is the base's: Metal1 followpins, TopMetal1 straps 2.2 um
wide, which carry the supply pins, and Metal5 straps 1.2 um
wide over each SRAM in every sixth gap of the band grid, crossing its
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The 191.34 um SRAMs
get 15 straps each. Every TopVia1 landing sits 0.84 um or more
from a reserved track. The straps stand at 74.88 um (156 tracks), so that 27
straps of each net cross the 2,026.56 um core and the last VSS strap
stands 23.5 um from the east core edge, where the base's 75.84 um would
leave 73.4 um of VSS rails fed from one side. The SRAMs take about a third more power than
the base's eight (a 512x64 access costs 68.9 pJ to read and 80.0 pJ to
write at the typical corner, against 49.6 and 63.4 pJ, for the same 24
accesses a frame), and each takes 2.7 times the power of one 256x64 on
1.6 times the straps, while the cells sit denser. The static drop is
judged per rail by the sign-off run against 3%.

Scan has eight chains balanced within 2%, ordered by placement, with
``scan_in`` and ``scan_out`` on the south edge, a lockup latch where a
chain crosses from ``hclk`` to ``clk``, and no chain ending on a
synchronizer's first stage. The spare field follows the base's plan
(Spare cells): groups within 140 um of every point outside the SRAMs
and their keep-outs, at most 2% of the placed cells. On this outline the
field has 79 groups of 12 cells (948 cells, 1.98% at the first
placement), found on a lattice of eight offsets a reach, since the
base's four gave 81 groups, over 2%.

Power
~~~~~

The four 512x64 SRAMs take 8.83 mW at the workload by the kit's views,
against 3.54 mW for the base's eight 256x64, because a 512x64 access
costs more and each macro leaks more. With the base's logic the
derivative came to 64.60 mW against its target of 58.5 mW (run r34),
and every class of cell besides the SRAMs lay within 1.1 mW of release
1.7. No layout change reaches the SRAMs' own power, so the derivative
saves the difference on flip-flop clock pins, which are the largest
class (31.9 mW). Two groups of flip-flops were clocked in every cycle
although few of their bits change:

================================ ========== ================================ ===================
Group                            Bits       Derivative                       Clock pins a cycle
================================ ========== ================================ ===================
Sample records in ``clean_out``  720        18 entries of 40 bits, each      40 for a valid
                                            written through its own clock    sample, else 0
                                            gate for a valid sample only
Gap flags in ``beam_in``         256        32 banks of 8, each clocked      8, on a refusal,
                                            through its own clock gate       grant or sweep
================================ ========== ================================ ===================

The rotating buffer keeps the line's timing. A one-hot slot of 18
flip-flops names the entry that is read in a cycle and written at its
end, so an entry is read 18 cycles after it was written, as the last
stage of the line is. The entries have no reset, as the line had none,
and ``late_valid``, which stays an 18-stage line with a reset, masks an
entry that holds no valid record. A bank of gap flags takes the same
next value as the single register of the base, and its gate opens for
the sweep, for a refusal or grant of one of its eight channels and
during the core reset. The sweep's clearing of the flags cannot be seen
at the ports, since the sweep also writes a stored fill of 0. The 50
clock gates are ``clock_gate`` wrappers with ``scan_en`` as their test
enable, so every bit stays on its scan chain. Rule A7 of the area plan,
which leaves bits with an enable of their own ungated, holds for the
base alone.

The changes add 427 logic cells (mostly the buffer's read
multiplexer), 18 flip-flops and 50 clock gates, and take the clock pins
of 976 flip-flops off the free-running clock. The derivative's layout
gives 57.74 mW at the workload, with 25.71 mW of sequential and 7.06 mW
of clock power against 31.90 and 8.23 mW before (run r36, with its
figures by class). The base is built
without the define, its preprocessed RTL is unchanged, and its
synthesized netlist is identical to release 1.7's.

Release 1.9's marked sweep leaves the SRAMs' power as it was (8.84 mW),
and its layout gives 58.59 mW, 0.09 mW over the target, with the
difference in the clock tree, repair buffers and logic of the new
layout (run r40).

Number formats
--------------

All values are two's complement integers. The real value that each
integer stands for is given by its scale. ``round(v, n)`` is
``(v + 2^(n-1)) >> n`` and ``>>`` is an arithmetic shift (floor).
``sat(v, b)`` clamps ``v`` to the range of a signed ``b``-bit integer.

=================== ====== ============ =================================================
Quantity            Bits   Scale        Notes
=================== ====== ============ =================================================
``d`` astronomy     16     1            I and Q
``x`` reference     16     1            I and Q
``x'`` rotated      16     1            stored in the history
``e`` error         16     1            cleaned output
``W`` weight        20     2^-18        stored, three complex taps
``w17``             17     2^-15        ``W >> 3``, filter operand
``P`` matrix term   24     2^-44        stored, upper triangle
``P17``             17     2^-37        ``P >> 7``, update operand
``pi17``            17     2^-28        gain vector after rounding
``alpha``           38     2^-28        quadratic form, before the clamp
``y1``              17     see below    reciprocal mantissa
``k17``             17     2^-27        gain
sine, cosine        16     2^-15        from the table, magnitude at most 32767
=================== ====== ============ =================================================

Every complex product of two complex operands uses operands of 17 bits,
so that the three-product form (``c(a+b)``, ``a(d-c)``, ``b(c+d)``) fits
the 18x18 lanes with its pre-adders. Its result equals the exact complex
product of the 17-bit operands, so the bit-exact model computes the plain
complex product.

Steering
--------

Each of the two coefficient banks holds six 32-bit registers: the delay
polynomial ``T0``, ``T1``, ``T2`` and the Doppler phase polynomial
``F0``, ``F1``, ``F2``. The active bank is evaluated once per spectrum by
forward differences. Four 32-bit accumulators hold ``tau``, ``dtau``,
``phi`` and ``dphi``. At a valid sample with ``beam_sof`` set:

* if the bank swaps at this sample (see the interface description),
  ``tau = T0``, ``dtau = T1``, ``phi = F0``, ``dphi = F1`` of the newly
  active bank;
* otherwise ``tau += dtau``, ``dtau += T2``, ``phi += dphi`` and
  ``dphi += F2``, all modulo 2^32, with ``T2`` and ``F2`` of the active
  bank.

The sample that carries ``beam_sof`` already uses the new values. After
reset all accumulators and coefficients are zero and bank 0 is active.

``tau`` is in samples with 24 fractional bits. The coarse delay is
``c = tau[31:24]`` read as a signed integer and clamped to 0..2. The
fraction ``f = tau[23:0]`` sets the phase slope across the channels. For
a sample of channel ``n``, the phase in turns times 2^32 is::

    phase = (phi + ((n * f) mod 2^24) * 2^8) mod 2^32
    p     = phase[31:22]

The quarter-wave table holds ``S[i] = round(32767 sin(2 pi i / 1024))``
for ``i`` = 0..256 (``S[256]`` = 32767, Python rounding to nearest, ties
to even). With ``q = p[9:8]`` and ``i = p[7:0]``::

    sinv(p) = S[i], S[256-i], -S[i], -S[256-i]   for q = 0, 1, 2, 3
    sin = sinv(p)
    cos = sinv((p + 256) mod 1024)

The unit holds ``S[i]`` and ``S[256-i]`` for ``i`` = 0..128 in one table
and reads an index ``i`` above 128 as ``256-i`` with sine and cosine
swapped, which gives the same values.

Rotation of the reference sample::

    x'_I = sat(round(x_I cos - x_Q sin, 15), 16)
    x'_Q = sat(round(x_I sin + x_Q cos, 15), 16)

History and taps
----------------

The history word of a channel holds ``x'(n-1)`` to ``x'(n-4)``. With the
new ``x'(n)`` in front, the five samples are ``h[0] = x'(n)`` to
``h[4] = x'(n-4)``, and the taps are ``u_j = h[c + j]`` for ``j`` = 0, 1,
2. After the sample is stored the word holds ``h[0]`` to ``h[3]``.

Each channel also carries a fill count (0 to 4) of consecutive stored
samples, in the weight word, and a gap flag in ``beam_in``. A sample
whose update slot is refused sets the gap flag of its channel. When a
sample is granted, its effective fill is 0 if the gap flag is set and the
stored fill otherwise, and the gap flag is cleared. The sample is
filtered only if its effective fill is 4, and the stored fill after it is
``min(effective fill + 1, 4)``.

Filter (output path)
--------------------

With the stored weights ``W_j`` and ``w17_j = W_j >> 3`` (I and Q
separately)::

    y   = sum over j of conj(w17_j) u_j          (exact, 37 bits)
    e_I = sat(d_I - round(y_I, 15), 16)
    e_Q = sat(d_Q - round(y_Q, 15), 16)

The output path uses the weights as they are in the SRAM when the sample
is read, which always includes the update of the previous granted sample
of that channel (the contract guarantees it).

RLS update
----------

The update is done for every granted sample whose output was filtered
(effective fill 4, channel not masked by either mask) and that was taken
while ``FREEZE_ALL`` was 0. ``P17_ij`` is
``P_ij >> 7`` of the stored upper triangle, with ``P17_ji =
conj(P17_ij)`` and a real diagonal. ``k`` is the forgetting exponent, so
that lambda = 1 - 2^-k.

1. Gain vector, for ``i`` = 0..2::

       pi_acc_i = sum over j of P17_ij u_j          (exact)
       pi17_i   = sat(round(pi_acc_i, 9), 17)       (I and Q)

2. Quadratic form::

       alpha = sum over i of (u_i,I pi17_i,I + u_i,Q pi17_i,Q)

   If ``alpha`` < 0, the update stops here: the weights are written back
   unchanged, the matrix is written back as ``DELTA`` times the identity,
   and the negative-alpha counter counts the event.

3. Reciprocal of ``v = alpha + 2^28 - 2^(28-k)``::

       L  = position of the leading one of v      (v >= 2^27)
       m  = v >> (L - 16)                         (2^16 <= m < 2^17)
       y0 = SEED[m[15:8]]
       SEED[i] = round(2^33 / (2^16 + 256 i + 128))   (Python round)
       t  = m y0
       dl = (2^33 - t) >> 8
       y1 = y0 + ((y0 dl) >> 25), clamped to 0..2^17-1

   Then 1/(lambda + alpha) = ``y1 * 2^(11-L)``.

4. Gain::

       k17_i = sat(round(pi17_i y1, L - 10), 17)   (I and Q)

5. Weights, for each tap::

       W_j = sat(W_j + round(k17_j conj(e), 9), 20)   (I and Q)

6. Matrix, for the upper triangle ``i <= j``::

       T_ii = P_ii - round(k17_i,I pi17_i,I + k17_i,Q pi17_i,Q, 11)
       T_ij = P_ij - round(k17_i conj(pi17_j), 11)      (I and Q, i < j)

   Division by lambda is the series
   ``D(T) = sum over s = 0..floor(23/k) of (T >> (s k))``. If ``D(T_ii)``
   exceeds 2^23 - 1 for any ``i``, the division is skipped for the whole
   matrix: ``P_ij = sat(T_ij, 24)``. Otherwise ``P_ij = sat(D(T_ij), 24)``.
   Finally each diagonal term is raised to ``FLOOR`` if it is below it.
   An update that raises any of them is counted in ``FLOORED``.

``DELTA`` and ``FLOOR`` are 23-bit unsigned values, bits 22:0 of their
registers, so a diagonal term of P never goes negative. Its ``T_ii`` is
at most ``P_ii``, because ``k17_i`` has the sign of ``pi17_i``, and at
least -2^22, because ``|k17|`` and ``|pi17|`` are at most 2^16. Neither
``T_ii`` nor ``D(T_ii)`` then leaves the 24-bit range, so ``sat`` never
acts on a diagonal term. It can act on an off-diagonal term, which is
bounded by the diagonal terms only while P is positive semi-definite.

A granted sample that is not updated (fill below 4, masked, or held by
``FREEZE_ALL``) still writes the history and the fill count. Its weights
and matrix stay as they are. A channel with the freeze mask set is
filtered but not updated, and so is every channel while ``FREEZE_ALL``
is 1.

Throughput and the update schedule
----------------------------------

The update of one sample needs 60 real 18x18 products: 24 for ``pi``
(three real-by-complex and six complex-by-complex products), 6 for
``alpha``, 6 for the gain, 9 for the weights and 15 for the matrix (three
real diagonal terms of two products, three off-diagonal terms of three).
The output path needs 12: 3 for the rotation and 9 for the filter.

The update lanes run a static modulo schedule of ``II`` cycles, tied to a
free-running frame counter. An update reads ``P``, ``W`` and the history
at a frame boundary (cycle F) and writes them back no later than F + 36.

====== ============ ====== ================= ================
LANES  Update lanes II     Channels served   Minimum spacing
====== ============ ====== ================= ================
6      4            16     192               16
7      5            13     256               13
8      6            12     256               12
9      6 (+1 idle)  12     256               12
10     6 (+2 idle)  12     256               12
====== ============ ====== ================= ================

``II`` is at least 12 because the two filter lanes need an 11-cycle
window per sample and the history and weight SRAMs three port cycles.
Channels served is the largest multiple of 64 that 3,520 cycles per sample
period allow. A ninth or tenth lane would stand idle, so the RTL accepts
``LANES`` of 6, 7 and 8 and stops elaboration otherwise. The block is
built with 8.

Cycles in this section count edges after F. An SRAM access at cycle t
means that ``update_seq`` loads the port registers at edge t, so the macro
acts at t + 1 and the read data is in the pin register after t + 2. The
output path's cycles 2, 3 and 4 count the same way from the sample.

A granted sample's update starts at the first frame boundary at or after
the sample's cycle 9, when ``x'`` is ready. Its ``e`` is ready at cycle 19
and is taken at F + 11, which lies between cycles 20 and 19 + ``II`` for
every such F. The update reads ``P`` and the history at F, and reads
``P`` and ``W`` again at F + ``WC`` - ``II`` - 2 for its write words,
which take them from the pin registers one cycle later. The new history
word is complete at F + 3 and is written at F + ``WH``, and ``W`` and
``P`` are written at F + ``WC``:

====== ====== ========== ========== ===========
LANES  II     ``WH``     ``WC``     Frame slots
====== ====== ========== ========== ===========
8      12     11         35         0 and 11
7      13     9          35         0 and 9
6      16     4          36         0 and 4
====== ====== ========== ========== ===========

The history SRAMs are booked on the two frame slots shown, and the
weight and matrix SRAMs also on the slot of the second read (9, 7 and 2
at 8, 7 and 6 lanes). No three consecutive slots are booked, so any
three consecutive cycles hold one that the output path can use. No
second read is issued once an ``INIT`` has cancelled its update. At 8
lanes the two write slots are adjacent. At 7 and 6 lanes the adjacent slots that come within F + 36
(F + 25 and F + 27, or F + 31 and F + 33) come before the matrix is
ready, so the write takes the slot shown. A sample that is granted but not
updated writes its history at F + ``WH`` and its weight word, with the old
weights and the new fill count, at F + ``WC``, and leaves ``P`` unwritten.

The update runs through these steps, in cycles after F:

================================== ========= ========= =========
Step                               8 lanes   7 lanes   6 lanes
================================== ========= ========= =========
``pi`` products (24)               4-7       3-7       3-8
``pi17`` formed                    10        9, 10     9, 11
``alpha`` products (6)             11        9, 10     10, 11
``v`` formed                       14        13        14
Reciprocal                         15-19     14-18     15-19
Gain products (6)                  20        20, 21    25, 27
``k17`` formed                     23        23, 24    28, 30
Matrix and weight products (24)    24-27     23-28     28-33
``T_ii`` formed                    27        27        31, 33
``D(T_ii)`` and the ceiling rule   28-30     28-30     32-35
``T_ij`` and the new ``W`` formed  28-30     29-31     32-36
``D(T_ij)``                        29-33     30-33     33-36
Write of ``P`` and ``W``           35        35        36
================================== ========= ========= =========

The taps and ``P17`` are copied from the SRAM pin registers at cycle 3
into registers next to the lanes. At 8 lanes every product takes them
from these copies, so that no read data crosses the die and the crossbar
in the same cycle. At 7 and 6 lanes the products of cycle 3 take them
from the pin registers. The reciprocal's result is ready four edges
after its start. It normalizes and looks the seed up at the start, forms
``-m y0`` in the next cycle and ``y0 dl`` three cycles later on the same
multiplier, and clamps the result as it loads it. The division by lambda
uses two units (three at 6 lanes), diagonal terms first. Each unit reads
its ``T`` term from its register in the cycle after the start and
finishes in that cycle. A quotient that finishes at or after the
ceiling decision replaces its own ``T`` term unless the ceiling rule
holds, and the others (one at 7 and 8 lanes, three at 6) are held in a
register of their own. The write applies saturation and the floor as it
loads the write data. At 7 and 6 lanes some products take ``pi17`` or
``k17`` in the cycle that forms it.

The modulo reservation tables follow. A cell gives the kind of product
and its cycle after F (p for ``pi``, a for ``alpha``, g for the gain, t
for the matrix, w for the weights). An update issues a product of cycle c
on its lane in slot c mod ``II``, so the same table serves the three
updates that can be in flight. Each half of a result is bound to one of
the accumulators (two per update lane), which adds the products of that
half in the cycle that they arrive, from any lane, and gives the result
from its adder in the cycle of the last product. At 8 lanes the three
products of a matrix term or of a weight issue together, so six
accumulators are used.

8 lanes, 60 of 72 slots:

==== === === === === == == == == === == == ===
Lane 0   1   2   3   4  5  6  7  8   9  10 11
==== === === === === == == == == === == == ===
U0   t24 t25 t26 t27 p4 p5 p6 p7 g20 -- -- a11
U1   t24 t25 t26 t27 p4 p5 p6 p7 g20 -- -- a11
U2   t24 t25 t26 t27 p4 p5 p6 p7 g20 -- -- a11
U3   t24 w25 w26 w27 p4 p5 p6 p7 g20 -- -- a11
U4   t24 w25 w26 w27 p4 p5 p6 p7 g20 -- -- a11
U5   t24 w25 w26 w27 p4 p5 p6 p7 g20 -- -- a11
==== === === === === == == == == === == == ===

7 lanes, 60 of 65 slots:

==== === === === == == == == === === == === === ===
Lane 0   1   2   3  4  5  6  7   8   9  10  11  12
==== === === === == == == == === === == === === ===
U0   w26 w27 w28 p3 p4 p5 p6 p7  g21 -- a10 t24 w25
U1   w26 w27 w28 p3 p4 p5 p6 p7  g21 a9 t23 t24 w25
U2   t26 --  w28 p3 p4 p5 p6 p7  g21 a9 t23 t24 t25
U3   t26 --  --  p3 p4 p5 p6 g20 g21 a9 t23 t24 t25
U4   t26 t27 --  p3 p4 p5 p6 p7  g21 a9 a10 t24 t25
==== === === === == == == == === === == === === ===

6 lanes, 60 of 64 slots:

==== === === == == == == == == == === === === === === === ===
Lane 0   1   2  3  4  5  6  7  8  9   10  11  12  13  14  15
==== === === == == == == == == == === === === === === === ===
U0   w32 w33 -- p3 p4 p5 p6 p7 p8 g25 a10 a11 t28 t29 t30 t31
U1   w32 w33 -- p3 p4 p5 p6 p7 p8 g25 a10 g27 t28 t29 t30 t31
U2   w32 w33 -- p3 p4 p5 p6 p7 p8 g25 a10 a11 t28 t29 t30 t31
U3   w32 w33 -- p3 p4 p5 p6 p7 p8 g25 a10 g27 t28 t29 t30 w31
==== === === == == == == == == == === === === === === === ===

The filter lanes F0 and F1 follow the sample, in the sample's cycles:

===== ================================== ==================================
Cycle F0                                 F1
===== ================================== ==================================
5     ``cos (x_I + x_Q)``                ``x_I (sin - cos)``
6     ``x_Q (-(cos + sin))``             --
11    --                                 ``w_I1 (u_Q1 - u_I1)``
12    ``u_I1 (w_I1 - w_Q1)``             ``w_I2 (u_Q2 - u_I2)``
13    ``u_I2 (w_I2 - w_Q2)``             ``w_Q2 (u_I2 + u_Q2)``
14    ``w_Q1 (u_I1 + u_Q1)``             ``w_I0 (u_Q0 - u_I0)``
15    ``u_I0 (w_I0 - w_Q0)``             ``w_Q0 (u_I0 + u_Q0)``
===== ================================== ==================================

Here ``w`` is ``w17``. ``x'`` is formed at cycle 9, ``d 2^15 + 2^14 - 1 - y``
at cycle 18 and ``e`` with ``res_valid`` at cycle 19. The history and
weights read in cycle 2, 3 or 4 are taken three cycles after the read, by
cycle 7 in the latest case, and used from cycle 11. Each filter lane is
busy within cycles 5 to 15, a window of 11 cycles, so samples ``II`` or
more cycles apart never meet on them. ``update_seq`` asserts in simulation
that no lane and no SRAM port is booked twice in a cycle.

Latency
-------

Cycle 0 is the clock edge that samples ``beam_valid``. The cleaned
output of every sample, filtered or bypassed, is on the east port after
edge 20, so the latency is 20 cycles for every sample. The output path
reads the history and weight SRAMs in the first of cycles 2, 3 and 4
that the update does not use, and its timing holds for the last of them. On the
derivative it reads pairs of words that start in cycles 2 to 5 (Derivative
on four 512x64 SRAMs, Port schedule), and the latency is also 20 cycles.

Contract
--------

A valid sample is granted an update slot when all of these hold:

* the core is out of reset and not sweeping;
* its channel is below the served count;
* at least ``II`` cycles have passed since the last granted sample;
* the last granted sample of the same channel, if any, was taken 64 or
  more cycles earlier (a sample exactly 64 cycles after it is granted).

A granted sample reaches the update lanes, so its history is stored.
Any other sample leaves at the normal latency as the unmodified
astronomy sample with ``clean_flag`` set, updates nothing, sets its
channel's gap flag (unless the core is sweeping, or the channel is out
of range) and is counted. The window of 64 cycles covers the longest
path from arrival to write-back (9 cycles to ``x'``, up to ``II`` - 1 to
the frame boundary, 36 to write-back), so the output path of the next
granted sample of a channel always reads the state that the previous one
wrote.

Memories
--------

Eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` instances stand behind
``sram_256x64``. The address is the channel.

============ ========================= =====================================================
Word         Instances                 Layout (bit 0 is bit 0 of the first instance)
============ ========================= =====================================================
History      ``u_hist0``, ``u_hist1``  ``[32m+15:32m]`` I and ``[32m+31:32m+16]`` Q of
                                       ``x'(n-1-m)``, m = 0..3
Weights      ``u_wgt0``, ``u_wgt1``    ``[40j+19:40j]`` I and ``[40j+39:40j+20]`` Q of
                                       ``W_j``; ``[122:120]`` fill count; rest 0
Matrix       ``u_pmat0`` to            ``[23:0]`` P00, ``[47:24]`` P11, ``[71:48]`` P22,
             ``u_pmat3``               then P01, P02, P12, each I then Q, 24 bits;
                                       ``[255:216]`` 0
============ ========================= =====================================================

The wrapper ties the BIST pins off, ties ``A_DLY`` high and ``A_BM``
high, and gates the macro clock with the enable. ``test_mode`` holds
``A_MEN`` low. Every ``A_DOUT`` bit goes straight into a register inside
the wrapper, with no logic between.

The initialization sweep writes ``W = 0``, fill 0, ``P = DELTA I`` and a
zero history to all 256 words, one word per cycle, with sole use of the
SRAM ports. It starts after the core reset ends and on the ``INIT``
command. On a command, the slice stops granting samples, cancels every
waiting and in-flight update (no write-back), lets the output path of
already granted samples finish, and then sweeps. The gap flags are
cleared when the sweep starts.

The command takes effect in the cycle after the core performs the
``CONTROL`` write at edge W (the interface description gives W for a
transfer). From edge W + 1 on no sample is granted and no update starts,
so a sample taken at edge W is granted and leaves as usual but is not
updated. An update that started at a frame boundary F keeps each write
whose port load falls at edge W + 1 or earlier: the history at
F + ``WH`` and the weights and matrix at F + ``WC``. Every later write of
it is dropped. A negative alpha is counted with the write of the matrix, so it reaches
``NEGALPHA`` only when F + ``WC`` <= W + 1. Frame boundaries fall on the
third ``clk`` edge after ``rst_n`` rises and then every ``II`` edges (on
the first edge when ``test_mode`` bypasses the reset synchronizer). An
``INIT`` does not move them.

A ``CONTROL`` write that changes ``k`` loads it at edge W, and an
update holds no copy of ``k``. The sum ``v``, the reciprocal's sign test
and each division unit read it in their own cycles: the sum in the cycle
in which the first ``alpha`` products reach its accumulator (the cycle
that forms ``v`` at 8 lanes, the one before it at 7 and 6), the sign
test in the reciprocal's first cycle, and a division unit through a
register one cycle before the cycle in which it finishes its term. An
update in flight at W can therefore use both values, and one whose sum
reads the old ``k`` and whose sign test reads the new one compares ``v``,
formed with the old lambda, against the new lambda. The interface
description (Registers) gives the edges for each lane count, the rule
with ``FREEZE_ALL`` and what software does to avoid a mixed update.

Clocks, resets and modes
------------------------

========= ========= ====================== ========= ==============================
Clock     Port      ``func``               ``shift`` Uncertainty setup / hold
========= ========= ====================== ========= ==============================
``clk``   ``clk``   7.272 ns (137.5 MHz)   40 ns     0.22 / 0.05 ns
                    or 6.666 ns (150 MHz,
                    base only)
``hclk``  ``hclk``  20 ns (50 MHz)         40 ns     0.60 / 0.05 ns
========= ========= ====================== ========= ==============================

The two clocks are asynchronous. The only crossings are the bridge's
request and acknowledge (through ``sync_2ff``), the data that they
qualify, and the core-ready flag. Crossings are bounded with
``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
``set_false_path -hold``.

``rst_n`` is asserted asynchronously and released through ``reset_sync``
on ``clk``. ``ahb_resetn`` drives the ``hclk`` flip-flops directly and is
timed as recovery and removal. In ``shift``, ``scan_en`` and
``test_mode`` are 1. ``test_mode`` bypasses the reset synchronizer and
holds every SRAM disabled. ``scan_en`` drives every clock gate's test
enable.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle, long side west to east, fixed at the
RTL freeze of release 1.1 (commit dffec54) from a starting utilization
of 52% (standard cells and macros over the core, at the first
placement). Release 1.0 and 1.1 used an outline of 2,302.02 x
1,534.68 um, fixed at the 1.0 freeze, on which the 1.1 RTL starts at
44.9%. The outline of release 1.2 is derived from the first placement
of the 1.1 RTL in run r08:

===================================== ==================================
Item                                  Value
===================================== ==================================
Cells at first placement (run r08)    802,763 um2
Eight SRAMs                           745,444 um2
Core at 52%                           2,977,321 um2
Core height, 372 rows of 3.78 um      1,406.16 um
Core width, 4,423 tracks of 0.48 um   2,123.04 um
Core area                             2,985,334 um2 (51.9% at r08)
Margins west, east, south, north      10.08, 10.14, 11.34, 11.34 um
Die                                   2,143.26 x 1,428.84 um
Die area                              3,062,375 um2
===================================== ==================================

With margins of 10.08 um and 11.34 um a 3:2 die has a core width of
1.5 H + 13.86 um for a core height H. The product of the two equals the
core at 52% for H = 1,404.2 um, which is rounded up to whole rows. The
width is the largest whole number of vertical tracks that leaves at
least 10.08 um on each side. The top straps' pitch of 75.84 um then
gives 28 straps of each supply across the core. The die and core stand
as fixed figures in the flow settings, and the target check holds them.
The first placement of the frozen RTL on this outline uses 51.8% of the
core (run r12). The RTL of release 1.4, with the spare field, uses 52.1% (run r20).

Where the units are placed
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make unit-map`` labels every placed cell with its unit group (by the
register names, and by the nearest register for the unnamed logic) and
counts the cells in each region between the SRAMs. On the outline of
release 1.1 (run r08), the logic crowded the spine between the west and
east SRAM columns, and the west and east parts of the center band stood
at 28% and 16% of their free area against 47% in the spine. The causes
are the following:

* The lanes, crossbar and sum tree (29,000 cells) read and write all
  eight SRAMs. The data pins of each SRAM are spread along its whole
  784 um edge, with the address and enables in the middle, so the
  barycenter of their nets is the middle of the block.
* The SRAMs of the north and south rows reach the center band only
  through their channel and the spine, because Metal1 to Metal4 are
  blocked over every SRAM and Metal5 is horizontal. Each of them has 139
  signal nets (64 read data from the pin registers, 64 write data, 8
  address bits and 3 enables), and all of them leave the channel at
  its mouth on the spine.
* The reciprocal and the write side of the sum tree sit at the north
  end of the spine, between the four P matrix SRAMs.
* The register file and the bus interface sit at the south end of the
  spine, at the bus pins. The beam input follows them there rather
  than its west pins, because its contract check reads the 512 mask
  bits of the register file.
* The 130-bit beamlet bus never crosses the SRAMs. Its two register
  stages are fenced within 100 um of the west and east pins, and the
  hop between them runs on Metal3 and Metal5 across the center band.
* The 1.0 outline left 1.0 mm2 of the center band unused, so the
  placer's density target packed the logic around the barycenter and
  left the outer parts empty.

Candidates
~~~~~~~~~~

Five floorplans of the new outline were placed and globally routed from
the same netlist (run r10). Four keep the rows of the plan and differ in
the channel height, and one turns rows 2 and 3 back to back:

================================= ======== ======== ======== ======== ========
Figure at global route            100 um   56 um    48 um    Two      Chosen,
                                                             bands    64 um
================================= ======== ======== ======== ======== ========
Wirelength (m)                    4.99     5.03     4.97     4.96     4.96
Setup slack, slow corner (ns)     +0.549   +0.528   +0.572   +0.460   +0.468
Share of the die above 100%       0.5%     0.2%     0.2%     0.4%     0.3%
Hold delay cells                  1,309    1,190    1,146    1,206    1,124
Placed cells                      50,332   50,157   49,967   50,672   50,240
================================= ======== ======== ======== ======== ========

The differences lie within the spread of the placer. The worst paths
of every candidate are the same two, the steering phase adder and the
lanes' product stage, which no floorplan shortens. In the two-band
floorplan every SRAM's pins face one of two logic bands (the P matrix in
the north band, histories and weights in the south band). It gains
nothing measurable and would move the west and east pins to two heights
and turn four SRAMs, which chip integration would have to follow, so it
was not taken. The channel height is the one figure that the data flow
decides, as derived below.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The eight SRAMs (784.48 x 118.78 um, pins on the lower edge in R0)
stand in four rows of two, pin edges facing the horizontal center line.
West SRAMs are flush with the west core edge and east ones with the
east edge:

======= =========================== =========== ==============
Row     West, east                  Orientation y (um)
======= =========================== =========== ==============
North   ``u_pmat2``, ``u_pmat3``    R0          1,298.72
2       ``u_pmat0``, ``u_pmat1``    R0          1,115.94
3       ``u_hist0``, ``u_wgt0``     MX          194.12
South   ``u_hist1``, ``u_wgt1``     MX          11.34
======= =========================== =========== ==============

A channel holds the pin registers of its outer row and carries that
row's 139 nets of each SRAM to the spine. At the mouth they need
horizontal tracks on Metal3 (0.42 um pitch) and Metal5 (four tracks in
five), 4.3 tracks per micron of channel height. Where a TopMetal1 strap
crosses the channel, each rail of the strap's net has a stack to it,
which takes one Metal3 track and three Metal5 tracks, so the narrowest
cross-section of the channel has 3.8 tracks per micron. The channel is
sized so that the 139 nets fill no more than 60% of that, which gives
62 um, and is set to 64 um. Channels of 48 and 56 um also routed
without violation, the first with 16 of 19 Metal3 tracks taken in the
busiest 8 um of its mouth (run r10). The center band between rows 2
and 3 is then 803 um tall and the spine between the columns 554 um
wide.

Each SRAM has a halo of 4.8 um. At each mouth, the corner of the SRAM
on the spine side has a 30 um square partial blockage (40% density), so
that the turning nets find free tracks. Each SRAM's read registers are
fenced into a 24 um strip along its pin edge, so that the 5.2 ns read
path ends at the pin.

Pins
~~~~

West pins (beam input and beamlet input, 204 bits) and east pins
(cleaned output and beamlet output, 172 bits) are on Metal3 in the
center band, 20 um clear of the SRAM rows, because nothing can reach a
pin beside an SRAM on Metal3. That band is 763 um tall, and the 204 west
pins need 172 um of it at the 0.84 um pitch that the pin placer keeps,
so it ordered them by wire length within the band. South pins (bus,
epoch, clocks, resets and scan, 117 bits) are on Metal2 across the
spine, where the bus interface and the clock roots sit. The north edge
has no pins.

From release 1.4 the pins no longer move with the netlist. The pin
placer ordered them once, for release 1.2, and releases 1.2 and 1.3 keep
that order. Release 1.4 places every pin from release 1.3's pin list
(``flow/pins.csv``, as the views of commit d3871b0 wrote it), and the
floorplan checks that every port has a pin on its edge's band. Without
the list the placer ordered the pins again by the 1.4 netlist, and the
abstract and pin list differed from 1.3's (run r19).

The registers at the west and east pins are fenced into strips 70 um
deep along the west and east core edges, over the height of the center
band: both beamlet stages (130 registers at each edge), the beam input
registers (74) and the cleaned output registers (42). Without the fence
for the last two, the placer put the cleaned output registers beside
the filter in the west of the center band, 1.37 mm from their pins,
and the beam input registers at the south end of the spine, which left
1.20 ns of the output budget and 2.72 ns of the input budget at the
slow corner (run r11). With it, 2.51 ns and 3.12 ns are left (run r12),
and the long wires move into paths of a whole cycle inside the block.

No other fence or guide is set. The worst paths of the block lie in the
lanes' product stages, the update's operand select and the steering
phase adder, which no placement region shortens.

Regions of the placed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of release 1.2 (run r12) fills the center band
across its width. Free area excludes the SRAMs:

========================== ========== ========== =========================================
Region                     Free area  Filled     Main groups (cells)
========================== ========== ========== =========================================
North channel, spine       35,461     49%        sum tree 698, update control 260
Rows 1 and 2, spine        131,628    38%        sum tree 2,536, lanes 911
Center band, west          629,969    35%        lanes 5,221, reciprocal 2,428, sum tree 1,776
Center band, spine         444,948    48%        lanes 7,035, sum tree 2,048, crossbar 1,608
Center band, east          629,969    32%        lanes 3,010, steering 2,739, sum tree 2,437
Rows 3 and 4, spine        131,628    39%        beam input 1,509, registers and bus 926
South channel, spine       35,461     45%        beam input 596, registers and bus 238
Channels beside the SRAMs  200,828    10 to 19%  SRAM read registers, update control, ties
Whole core                 2,239,890  36%        47,566 cells
========================== ========== ========== =========================================

Areas are in um2. The picture below shows the groups, drawn from that
placement by ``make doc-unit-map``.

.. image:: unit_map.png
   :width: 100%

Hold cells and the scan enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan changes neither much. The routed layout of release 1.2
has 763 hold cells on SRAM ``A_DIN`` pins (751 in release 1.1) and 1,183
repair buffers on ``scan_en`` (1,172), by ``make repair-causes`` (run
r12). The hold cells on ``A_DIN`` make up the SRAM's hold window of
1.05 ns at the slow corner less the 0.2 ns early clock, which no
placement of the write-data registers can give. The ``scan_en`` tree
is set by 6,638 scan flip-flops and the fanout limit of 8, which needs
at least 830 leaf buffers, and the shorter core does not change it.
From release 1.6 the flow builds the ``scan_en`` tree itself at that
floor, and hold repair takes delay cells alone (see Back-end cells and
power plan for release 1.6).

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The rules are generated from the installed kit by the flow. The 19
library cells with five or more signal pins get one site of padding on each
side from the first placement on. Every fifth Metal5 track is a
keep-out band 0.62 um wide, 681 of them across the full width of the
die. Clock nets above the leaf buffers route on Metal4 and Metal5 only.

Power grid
~~~~~~~~~~

The power grid has Metal1 followpins, vertical TopMetal1 straps and
horizontal Metal5 straps over the SRAMs. TopMetal1 straps are 2.2 um
wide at a pitch of 75.84 um (158 tracks), VDD and VSS half a pitch
apart, 28 of each across the new width, the first VDD strap 19.2 um
from the west core edge and the last VSS strap 18.2 um from the east
edge. They carry the block's supply pins. Each rail joins each strap of
its net by a stack, and a stack whose TopVia1 landing would lie within
0.84 um of a reserved track jogs on Metal2. Over each SRAM, Metal5
straps 1.2 um wide cross its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``, the first two joined to ``VDD``),
alternately VDD and VSS. They lie in every sixth gap of the die's band
grid (a pitch of 12.6 um), counted from each SRAM's lower edge, so no
SRAM position can put one into a band, and each SRAM gets nine or ten.
Arrays of Via4 cuts join them to the pins and TopVia1 to the straps
above.

The pitch is kept from release 1.1. The same current now flows on 17%
less free area, so the current on each micron of rail and the drop in
the rails grow, and the outermost 56 um of the VDD rails in the east
and the VSS rails in the west are fed from one side. The sign-off run
gives a static drop of 0.40% at a beam input register on the west edge,
against the limit of 3%, and the worst current density is 48% of the
kit's limit, in a Metal1 VSS rail there (run r12).

Spare cells
~~~~~~~~~~~

From release 1.4 the layout carries a field of spare cells, so that a
later fix can be made in the metal and via layers alone. The field is
77 groups of 12 cells, 924 cells in all, each group holding every kind
below. Every point of the standard-cell area outside the SRAM channels
lies within 140 um (Manhattan distance, which is what a wire runs) of
the center of a group, the middle of the box around its cells. Every
spare cell's name starts with ``spare_``, followed by its group
(``spare_g12_nand2``), and the tie nets are named after their level
(``spare_g12_low0``, ``spare_g12_high``).

Fixes so far and what the field takes
.....................................

======================================= ====================================== =============================
Fix                                     Cells it needed                        Metal layers alone
======================================= ====================================== =============================
Tie sharing of release 1.0              loads moved from 7,650 tie cells to    yes, when a tie with room
                                        1,022 shared ones                      lies within reach
Constant registers of release 1.0       32 ``mult_lane`` carry registers       yes, their cells stay in
                                        taken out                              place unconnected
``FLOORED`` read path of release 1.3    43 gates (32 ``a21o``), 75 cells of    no, about five groups lie
                                        the spare kinds                        within reach of the bridge
``FLOORED`` counter of release 1.3      33 registers, 369 gates, 6 clock leaf  no
                                        buffers
======================================= ====================================== =============================

The field is sized for a fix of about one group's cells within each
140 um of the block, such as an inverted condition, a gated or added
term, a changed select, one added register stage on ``clk``, or an
input moved to another tie. The 1.3 change is the upper bound of what
the block has needed, and the field does not take it whole: its counter
needs 33 registers near the register file, where the field holds one a
group.

A fix needs the base layers when it needs any of these:

* more cells of a kind than the groups within reach hold, such as a
  second register in a gated bank, which takes a group's multiplexer as
  its recirculating enable;
* a register on ``hclk``, since the field's flip-flops are on ``clk``;
* a cell kind that the field lacks (an adder, a wider gate, a latch, a
  delay cell);
* a hold repair of more than about 0.1 ns, the delay of a group's
  buffer and inverter;
* a cell more than 140 um inside an SRAM channel (below);
* a new port, SRAM or clock gate, or a change to the power grid.

Group contents
..............

==================== ===== ====================================================
Cell                 Count Inputs
==================== ===== ====================================================
``sg13g2_inv_1``     1     tied low
``sg13g2_buf_2``     1     tied low
``sg13g2_nand2_1``   1     tied low
``sg13g2_nor2_1``    1     tied low
``sg13g2_a21oi_1``   1     tied high
``sg13g2_o21ai_1``   1     tied high
``sg13g2_xnor2_1``   1     tied low
``sg13g2_mux2_1``    1     tied low
``sg13g2_sdfrbpq_1`` 1     ``D`` tied low, ``RESET_B`` tied high, ``CLK`` on
                           the ``clk`` tree, ``SCD`` and ``SCE`` in a chain
``sg13g2_tielo``     2     drive 6 inputs each
``sg13g2_tiehi``     1     drives 7 inputs
==================== ===== ====================================================

Each tie drives at most 7 inputs, below the fanout limit of 8, so that
each keeps room for a fix that moves an input to a constant. Gate outputs
are left open. The flip-flop is the scan flip-flop with asynchronous
reset that the design uses, and the only kind of the group with five or
more signal pins (six), so it gets the padding rule's one site on each
side. The gates and ties are ``dont_touch``, so that repair neither sizes
nor removes them. The flip-flops are not, because the clock tree builder
must connect them. A group has 165.1 um2 of cells in two rows, 23.5 um
long at most.

Reach
.....

A spare's output drives the wire from its group to the fix and on to the
fix's sinks. A usual limit for data transitions is a tenth of the clock
period, 0.727 ns at 137.5 MHz. At the slow corner, with an input
transition of 0.33 ns, two sink pins and the flow's signal wire of
0.173 fF/um, the weakest kind, ``sg13g2_o21ai_1``, reaches that
transition at 229 um of wire, with a delay of 0.71 ns. The other kinds
reach 276 um (``sg13g2_xnor2_1``) to 1,286 um (``sg13g2_buf_2``). The
sinks of a net with two or more of them spread over 88 um or less
(half-perimeter) on three quarters of the routed nets of release 1.4
without spares (run r17). The distance from any point to a group is
therefore at most 229 - 88 = 141 um, set to 140 um. ``make
spare-reach`` prints these figures from the kit's Liberty, the flow's
wire settings and a routed layout.

The reach is a spacing for the field, not a timing proof of a fix. A
fix whose sinks spread further, or whose input net also grows by the
detour to the group, can pass the limit (an ``o21ai_1`` driving 260 um
reaches 0.80 ns), so every metal-only ECO times the transitions of each
net it changes against a tenth of the fastest grade's period, and setup
and hold in both modes at both corners.

From release 1.7 the layout also serves the 150 MHz grade, and the
limit is 0.667 ns. ``sg13g2_o21ai_1`` then reaches 204 um, and with the
sink spread of the 1.7 layout (82.7 um) a group may stand at most 121
um from the fix. The field keeps its 77 groups and 140 um, because the
layout and its plan are shared by both grades. At 150 MHz a fix more
than 121 um from its group takes its ``o21ai_1`` function from a kind
that reaches further (``sg13g2_nor2_1``, ``a21oi_1`` and ``xnor2_1``
reach 247 to 256 um) or drives the wire through the group's
``sg13g2_buf_2``. A spare gate added into a path costs about 0.7 ns, so
at 150 MHz a fix in a path with less slack than that needs the base
layers.

Field
.....

``scripts/spare_sites.py`` plans the field from the DEF of the
floorplan with its power grid. It finds the SRAMs, their halos, the
channels between stacked SRAMs, the fences, the placement blockages,
the rows and the vertical top straps by query. A group's two rows meet
at a row boundary, and its cells are packed about a column so that no
cell covers the supply stacks under a top strap, which the router needs
(a cell there fails the placement check). The packed group's center then
counts, not the column.

A group may not stand in an SRAM or its halo, in a channel between
stacked SRAMs (with the pin-register fence there), in a port fence, or
in a placement blockage, and it needs both rows under it. In the pin
fences of the center band (along the pin edges of ``u_pmat0``,
``u_pmat1``, ``u_hist0`` and ``u_wgt0``) a group may stand if it lies
wholly inside, and it then joins the fence. Points inside the fences
are covered from groups outside or in them.

The script lays a checkerboard lattice over the core, 280 um apart along
a row and 140 um between rows, every second row shifted by 140 um, so
that the diamonds of the groups tile the plane. A lattice point moves to
the nearest allowed site within 70 um or is dropped. Groups are then
added where most points are left uncovered, groups that others make
redundant are dropped, pairs are merged where one site reaches what only
the two reached, and groups are moved to where they make others
redundant. It tries the lattice at 32 offsets and keeps the plan with
the fewest groups. The rows along the port fences, the SRAM rows' pin
edges and the ends of the spine take more groups than the lattice,
because a group cannot stand in a fence or close to an edge.

The channels between stacked SRAMs are kept for their routing, which
reaches the rest of the block only through the mouth at the spine,
since the SRAMs block Metal1 to Metal4 and no signal layer crosses them
upright. Within about 140 um of a mouth the groups at the mouth serve a
fix. Farther in, a fix needs both the signal's way to the group and back
(up to 790 um each), which only the group's ``sg13g2_buf_2`` drives
within the transition limit, at about 2 ns for the round trip at the
slow corner. Such a fix needs the base layers.

The spares are placed in the placement stage (``flow/spares.tcl``),
after the first global placement and before the scan chains are
stitched, at the places of the plan, and locked, so that the later
placement steps move the design's cells around them. The flip-flop is
joined to the ``clk`` net before the tree is built, so the tree builder
balances it with the registers of its leaf cluster.

Clocking and scan of the spare flip-flops
.........................................

The spare flip-flops are on the ``clk`` tree and balanced. Every leaf
net near a fix already carries the fanout limit of eight registers (the
1.3 ECO found no leaf with room near the register file), so a tied
flip-flop would need the group's buffer as a new leaf hung from a net
one level up, with its skew and hold judged again by hand, and would
take the group's only buffer. On the tree, a used spare flip-flop has
the skew of its cluster.

Its hold is not given by the tree alone. At the fast corner a
``sg13g2_sdfrbpq_1`` gives 0.089 ns from clock to output, a
``nand2_1`` 0.030 ns, and the hold time of ``D`` is -0.097 ns, so a
one-gate path into a used spare tolerates 0.166 ns of later capture
clock less the hold uncertainty of 0.05 ns. That holds between
registers of one leaf cluster, and not always between clusters. The
ECO times hold at the fast corner in both modes, and a path that needs
more than the group's buffer and inverter give needs the base layers.
The ECO also moves ``D`` off its tie, and ``RESET_B`` to the reset net
of its neighbours where the register needs a reset.
The first such ECO, in release 1.5, measured 0.420 ns of hold into the
used flip-flop's ``D`` and the same clock arrival as the seven other
registers of its leaf (Metal-only ECO of release 1.5).

The cost of the tree is 77 more sinks and, with every leaf full, about
ten more leaf buffers. The 77 clock pins load the tree with 0.21 pF and
take about 0.04 mW at 1.2 V, and the flip-flops' own clock energy of
about 21 fJ a cycle each adds about 0.22 mW. Their scan enables need
about ten more buffers in the ``scan_en`` tree. Run r18 measured 43
more clock tree cells and 99 more repair buffers than run r17 without
spares, because the tree builder laid the whole tree out again.

The spare flip-flops sit inside the scan chains, stitched by place like
every other register. A used spare is then in a chain already, so the
fix's register is tested by scan without any chain rewiring, and the
chains test every spare flip-flop before it is used. The spare's ``Q``
drives only the next register's ``SCD``, and its ``D`` is tied low, so
in functional mode it holds 0 after the first clock and drives no
logic. Chains grow by 77 registers, nine or ten each, within the
balance of 2%.

Cost and checks
...............

The field has 12,714 um2 of cells, 0.43 points of the core's
utilization. Spare cells are counted against the placed cells of the
layout, spares included. That share is 1.8% on the routed layout, and
at the first placement, before the repair and hold cells, it is 1.9%.

The census counts the spares apart from the design's cells. The scan
check counts the spare flip-flops in the chains before it flushes them.
The target check on the routed layout, and the floorplan check of CI on
the placed one, hold the field to 77 complete groups, at most 2% of the
placed cells, every point of the standard-cell area outside the
channels within 140 um of a group's center, no spare in an SRAM halo,
channel, port fence or blockage or across the edge of another fence,
every input on a tie of its own group, open gate outputs, and at most 7
loads on a spare tie. Each check is seen to fail on the layout with one
group removed, and the target check also on a layout that breaks each
of these rules in turn.

On an ECO layout the target check also reads the ECO's change log. A
spare that the log names as used is exempt from the tie rules but must
be in use, every other spare must still be free (a flip-flop's output
with only its chain load, and each tie's loads within its group), and
every logged connection must be in the layout. The check reports how
far the free cells of each kind reach, and a point beyond 140 um is a
figure for the next fix, not a failure. The census lists the used cells
by group and kind apart from the free field. The self-tests of the
target check and the census in CI move one input of a spare inverter
onto a signal net in a copy of the placed layout, as a metal-only fix
would, and hold it to its change log (``tests/cases/spares/change_logs.py``).
The log passes, and each check is seen to fail on a copy of the log that
leaves the spare out, names a free spare as used, logs the connection on
another net, holds a line of no known kind or names a spare beyond the
field.

Clock tree
----------

The ``clk`` root is the south pin in the spine. Leaf clusters hold at
most 8 sinks. The SRAM clocks are taken 0.2 ns early, and the registers'
spread is held within 0.4 ns, for a skew of 0.6 ns or less and an
insertion delay of 2.7 ns or less. The leaf buffers are
``sg13g2_buf_2`` and the tree is built of ``sg13g2_buf_2`` to
``sg13g2_buf_8`` (Back-end cells and power plan for release 1.6).

Every clock net above the leaf buffers is held to Metal4 and Metal5 for
the router at the clock tree, global route, route and ECO stages, so
that the trunk runs up the spine on Metal4 and across the center band
on Metal5. A net is above the leaf buffers when it drives a tree buffer
or inverter, whatever else it drives, or when it reaches no register,
clock gate or SRAM. The tree builder takes each clock gate as a sink,
so the nets that feed the gated subtrees carry clock gates beside tree
buffers, and the SRAM clock gates and their pin registers' gates hang
on such nets as well. These are trunk nets, and the router reaches
their Metal1 clock pins through via stacks. The rules report judges
every clock net that drives a tree buffer, with 2 um of pin access at
each of its pins.

=================================== ================== ==================
Clock tree (run r42)                Base               Derivative
=================================== ================== ==================
Cells                               1,678              1,636
Trunk nets held to Metal4, Metal5   415                467
Of them with clock gates            22                 22
Trunk wire on Metal1 to Metal3      0                  0
Registers' spread                   0.384 ns           0.431 ns
Skew, all sinks                     0.474 ns           0.570 ns
Insertion delay                     1.899 ns           2.064 ns
SRAM clocks ahead of the registers  0.105 to 0.289 ns  0.122 to 0.344 ns
=================================== ================== ==================

The base's spread keeps the budget of 0.4 ns (design review SG-8). The
derivative's pin registers trail their SRAM by the read lag, which
widens its spread (Derivative on four 512x64 SRAMs).

Clock gates, all ``clock_gate`` wrappers with ``scan_en`` as their test
enable, stand in front of each lane pair's product stages, each lane's
operand registers, each SRAM macro and its pin registers, and every bank
of 8 or more staging register bits that loads in the same cycles (area
plan A7). A gate in front of a bank with an asynchronous reset also
opens while that reset is low, so that simulation loads the reset
values even when the reset starts low.

Test
----

Full scan with flip-flops of the ``sg13g2_sdfrbp`` family in eight chains balanced
within 2%, ordered by placement. ``scan_in`` and ``scan_out`` are on the
south edge. A chain crosses from ``hclk`` to ``clk`` only through a
lockup latch, and no chain ends on a synchronizer's first stage.

ECOs
----

An ECO changes a frozen, routed database without rebuilding it. Its RTL
or test change is a patch in ``eco/``, which make applies to a copy of
the sources, and it has its own sign-off configuration with the block's
limits, a frozen table and its own targets. The frozen design's RTL and
scripts stay as they are, so make still rebuilds its database.

Release 1.3 added the ``FLOORED`` counter as a functional ECO on the
routed database of release 1.2, and release 1.5 added ``CONTROL[9]``
``FREEZE_ALL`` as a metal-only ECO on the routed database of release
1.4. Release 1.4 takes the counter into its RTL, release 1.6 takes
``FREEZE_ALL`` into its RTL, and each lays the block out again, so the
sources hold no ECO. Release 1.3 still builds from its own commit
(d3871b0) and release 1.5 from its own (1c53d18), with ``make signoff``
there. Runs r14 and r22 record how their ECO stages were built.

The steps of those stages that a later ECO can use again stand as
procedures in ``flow/eco_steps.tcl``, and ``make eco-steps-check`` loads
them in CI:

============================== ==============================================================
Procedures                     Step
============================== ==============================================================
``eco_begin``, ``net_pins``    Note the start cells and each net's pins, fill aside
``index_registers``,           Find registers by their RTL names, which synthesis and the
``register``                   layout keep
``copy_cones``                 Add the registers and gates that ``scripts/eco_cones.py``
                               finds in a resynthesized netlist, as scan flip-flops and
                               copies of the gates
``place_new_cells``,           Place new cells at the mean of their connections, every start
``legalize``                   cell locked, and legalize them with the padding rule
``connect_open_pins``,         Join each open pin to the nearest copy of its signal that has
``connect_scan_enables``       room under the fanout limit, and each new register to the
                               nearest scan enable net with room
``add_clock_leaves``           Clock new registers from leaf buffers of their own, hung at
                               the depth where most leaves hang
``stitch_registers``           Stitch each new register into the chain where the detour is
                               shortest, within the chains' balance of 2%
``route_changes``              Take the wires off every net whose pins changed and route
                               them again, incrementally
``write_change_log``           Log the cells added, removed, resized and moved and the nets
                               routed again
``index_spares``,              Index the spare field by group and kind, and note the
``spare_free``,                ``Metal2`` wiring over each group
``group_centre``
``via_site``, ``pin_cover``,   Take the free group nearest to a point that holds every kind
``take_spare_group``           a function needs, with a via site clear of that wiring on
                               every pin to be joined
``join_pin``                   Move a pin to a net and log the connection, within the fanout
                               limit
``held_wiring``,               Take the wires off every changed net, and stop on one with
``take_changed_wires``         wiring on a held layer, a clock net or a port net
``hold_other_nets``,           Route the changed nets on the allowed layers with every other
``route_held``,                routed net held as special wiring, which the router leaves
``release_held_nets``          alone, in up to three detailed routing calls
``splice_routed_nets``         Splice the routed changed nets into the DEF of the layout
                               whose other nets are kept (``scripts/def_splice.py``)
============================== ==============================================================

The check sources the library in a bare session, so a command outside a
procedure fails it, and it compiles every procedure. It also splices the
small case in ``tests/cases/def_splice`` through ``splice_routed_nets``
and holds the result to the expected DEF, and the splice must refuse a
routed DEF in which a held net has wiring. Its self-test gives it a
library without ``stitch_registers``, one without ``hold_other_nets``,
and that routed DEF in place of the good one, and each must fail.

Metal-only ECO of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 made ``FREEZE_ALL`` from six spare cells of groups 27, 6 and
15 in the metal and via layers alone, and every cell of release 1.4 kept
its master, place and orientation. The register was a
``sg13g2_sdfrbpq_1`` and a ``sg13g2_mux2_1``, loaded from a copy of
``held_wdata[9]`` by the ``CONTROL`` write enable and cleared by a copy
of the synchronized core reset. The read data was an ``sg13g2_a21oi_1``
and an ``sg13g2_inv_1`` that ORed the decoded address AND ``FREEZE_ALL``
into one input of the last OR gate before
``u_ahb_bridge.result_rdata[9]``, and the freeze decision an
``sg13g2_nor2_1`` and an ``sg13g2_inv_1`` in front of
``u_beam_in.smp_freeze``. The stage found every net by query on the
routed database, routed the 17 changed nets on ``Metal1`` to ``Metal4``
with every other net held, and spliced them into the DEF of release 1.4,
so ``Via4`` and every layer above kept their masks.

Three findings of that stage (run r22) hold for the next metal-only ECO.
A changed net cannot keep wiring on a held layer, so the read function
joined an input of the OR gate and left its output, which ran on
``Metal5``, as it was. Spare inputs that share a tie are joined on
``Metal1`` under other nets' ``Metal2``, so a pin that gets a net of its
own needs a via site clear of that wiring, and ``take_spare_group``
passes over a group without one. The ``A0`` pin of ``sg13g2_mux2_1``
lies inside its ``A1`` pin, and the router could not reach it in one
group. The used flip-flop kept its place in its scan chain and had
0.420 ns of hold into ``D`` at the fast corner, through its own
multiplexer, and 0.219 ns into ``SCD``.

Internal interfaces
-------------------

Cycle ``n`` below is the ``n``-th rising edge of ``clk`` after the edge
that took the sample at the beam port. Every signal is a register output
valid after that edge.

``beam_in`` to ``update_seq`` and ``clean_out``, cycle 1:

=================== ==== ======================================================
Signal              Bits Meaning
=================== ==== ======================================================
``smp_valid``       1    A sample was taken at cycle 0
``smp_grant``       1    The sample is granted an update slot
``smp_chan``        8    Channel
``smp_ast_i/q``     16   Astronomy sample
``smp_ref_i/q``     16   Reference sample
``smp_gap``         1    The channel's gap flag was set, so its effective fill is 0
``smp_bypass``      1    Bypass mask bit of the channel
``smp_freeze``      1    Freeze mask bit of the channel, ORed with ``FREEZE_ALL``
=================== ==== ======================================================

``steering`` to ``update_seq``, cycle 4: ``str_sin`` and ``str_cos``
(16 bits, signed) and ``str_coarse`` (2 bits, 0 to 2) of the sample.

``update_seq`` to ``clean_out``, cycle 19: ``res_valid`` (the sample was
filtered) with ``res_i`` and ``res_q`` (the error ``e``). At cycle 20
``clean_out`` drives the east port from the delayed cycle-1 record: the
error with ``clean_flag`` 0 when ``res_valid`` is set, the astronomy
sample with ``clean_flag`` 1 otherwise, and zeros when no sample was
taken.

``update_seq`` drives ``sweep_busy``, which is 1 from an ``INIT`` command
or the end of the core reset until the sweep has written all 256 words,
and ``neg_alpha_event``, a one-cycle pulse. It also drives
``floor_event``, a one-cycle pulse after the edge that loads a
matrix word in which ``sum_tree`` raised a diagonal term to ``FLOOR``
(and that no negative alpha stopped). ``reg_file`` counts it at the
next edge, the one at which the SRAM takes the word. ``reg_file`` drives
``cfg_k``, ``cfg_delta``, ``cfg_floor`` and the one-cycle ``init_cmd``,
and ``freeze_all`` and the two masks to ``beam_in``.

The SRAM groups between ``update_seq`` and the wrappers are ``hist``,
``wgt`` (128 bits each, bits 63:0 in ``u_hist0`` and ``u_wgt0``) and
``pmat`` (256 bits, ``u_pmat0`` holds 63:0 up to ``u_pmat3`` with
255:192). Each group has ``_en``, ``_we``, ``_addr``, ``_wdata`` and
``_rdata``. Enable, write, address and write data are registers updated
at edge ``t - 1``, the macro acts at edge ``t``, and read data is in the
wrapper's pin register after edge ``t + 1``, where it holds until the
next read.

========================= ================================================================
Wrapper                   Ports
========================= ================================================================
``sram_256x64``           ``clk``, ``test_mode``, ``scan_en``, ``en``, ``we``,
                          ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
``clock_gate``            ``clk``, ``enable``, ``test_enable``, ``gclk``
``sync_2ff``              ``clk``, ``rst_n``, ``d``, ``q``
``reset_sync``            ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
========================= ================================================================
