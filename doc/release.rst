Releases
========

Release 1.10
------------

Release 1.10 is commit 3e1bd26. It lays out the base and the
derivative again with every clock net that drives a tree buffer held to
Metal4 and Metal5, also where that net carries a clock gate, as
manufacturability rule 1 asks. The tree builder takes each clock gate as
a sink, so 22 nets in each layout drive tree buffers and clock gates
together, the SRAM clock gates among them. The flow of earlier releases
counted such a net as a leaf and left it unheld, and the rules report
skipped it, so its 0 for rule 1 did not cover them. By the corrected
report, the layout of releases 1.7 to 1.9 holds 1,276 um of trunk wire
on Metal2 and Metal3 on 18 of these nets, and the derivative of release
1.9 1,487 um on 17 (run r42). The rules report now judges every clock
net that drives a tree buffer, and both layouts of release 1.10 have
none beyond pin access.

The RTL, function, registers, outline, placement, pins and pin order are
those of releases 1.7 (base) and 1.9 (derivative). The clock tree,
routes and ECO cells are built again, so every view changes:

=================================== ============== ============== ============== ============== ============== ==============
Figure                              1.7, 137.5 MHz 1.10, 137.5    1.7, 150 MHz   1.10, 150 MHz  1.9 derivative 1.10
                                                   MHz                                                         derivative
=================================== ============== ============== ============== ============== ============== ==============
Sign-off                            PASS           PASS           PASS           PASS           PASS           PASS
Trunk wire on Metal1 to Metal3      1,276 um       0              1,276 um       0              1,487 um       0
Setup, worst (ns)                   +0.796         +0.785         +0.190         +0.179         +0.010 (open)  +0.117
Hold, worst (ns)                    +0.100         +0.100         +0.100         +0.100         +0.109         +0.107
Clock skew (ns)                     0.482          0.474          0.482          0.474          0.556          0.570
Insertion delay (ns)                1.905          1.899          1.905          1.899          2.043          2.064
Static IR drop, worst rail          0.31%          0.30%          0.33%          0.33%          0.30%          0.30%
Power at the workload (mW)          58.01          57.93          63.26          63.18          58.59 (open)   58.55 (open)
Placed cells without spares         50,682         50,677         50,682         50,677         50,698         50,653
Hold cells                          1,022          1,011          1,022          1,011          888            861
Repair buffers                      5,817          5,823          5,817          5,823          5,301          5,300
=================================== ============== ============== ============== ============== ============== ==============

The derivative's setup target of +0.1 ns is met with the new routes.
What stays open: the derivative's power, 0.05 mW over its 58.5 mW, and
the base's placed cells, hold cells and repair buffers
(``signoff/pending``). The release runs of all three configurations
gave SIGNOFF PASS with 30 checks and the record 23 of 23 each (run
r43). Release 1.9 still builds from commit 09ebb38.

Release 1.9
-----------

Release 1.9 is commit 09ebb38. The derivative on four 512x64 SRAMs now
initializes at the base's cycles: ``BRIDGE.core_ready`` rises 258 cycles
after ``rst_n`` and the first sample after an ``INIT`` written at ``W``
is granted at ``W + 265``, where release 1.8 took 514 cycles and
``W + 523``. Its sweep writes one word of each channel's weights and
matrix in the base's 256 cycles, with a mark that makes the other word
read as initial at the update's second reads, and a sample that is not
updated writes a marked matrix back (the specification, Derivative on
four 512x64 SRAMs, Sweep, reviewed in rows SW-1 to SW-5). The history
needs no sweep, because the fill count keeps its old entries out of use.
Every port of the derivative now shows the base's cycles, and the locked
bench passes on it in full. The base is unchanged, and release 1.8
still builds from commit 4a67ba2.

The flow's ECO gained two steps for the derivative, each set in its own
design file and absent from the base's: a buffer in front of an SRAM
input whose slew the sign-off, with the SRAM's slew thresholds, would
read over its limit (run r38), and a read delay buffer taken out when
routing leaves the skew over 0.55 ns (run r40). The derivative's ECO
rounds stop at 0.15 ns of setup (run r39). Against release 1.8:

=================================== ==================== ==================== ===============
Figure                              1.8 derivative (r36) 1.9 derivative (r40) Target of 1.9
=================================== ==================== ==================== ===============
Sign-off                            OPEN, 25 passed,     PASS, 29 checks      SIGNOFF PASS
                                    4 open
Setup, worst mode and corner        +0.181 ns            +0.010 ns (open)     +0.1 ns or more
SRAM read paths                     +0.181 ns            +0.178 ns            +0.1 ns or more
Hold, worst mode and corner         +0.108 ns            +0.109 ns            0 or more
Clock skew, all sinks               0.510 ns             0.556 ns             0.6 ns or less
Insertion delay                     1.932 ns             2.043 ns             2.7 ns or less
Static IR drop, worst rail          0.29%                0.30%                3% or less
Current density, share of the limit 31%                  34%                  100% or less
Utilization at first placement      52.3%                52.3%                51.5% to 52.5%
Power at the workload               57.74 mW             58.59 mW (open)      58.5 mW or less
Placed cells without spares         50,742               50,698               51,500 or less
Cell area with spares (um2)         855,749              858,872              870,000 or less
Spares                              948 (1.83%)          948 (1.84%)          2% or less
Latency, channel load               20, 0.873            20, 0.873            24, 1.0
=================================== ==================== ==================== ===============

What stays open: the derivative's setup keeps +0.010 ns on one path of
the sum tree against the +0.1 ns asked, and its power is 58.59 mW against
58.5 mW (``signoff/pending``, run r40). The base's open rows are those
of release 1.7. The release runs of all three configurations gave
SIGNOFF PASS with 30 checks and the record 23 of 23 each (run r41).

Release 1.8
-----------

Release 1.8 is commit 4a67ba2. It adds a derivative of ``rfi_slice`` on
four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs in place of eight 256x64,
for a chip that wants a smaller slice. It is the same module, ports,
registers, function and cycle behavior at the ports, from the same RTL
files with the define ``RFI_SRAM512``, except the initialization sweep,
which writes 512 words and so makes ``BRIDGE.core_ready`` rise 258
cycles later. It is built at 8 lanes and 137.5 MHz on its own outline
of 2,046.87 x 1,364.58 um and signed off under
``signoff/rfi_slice_sram512.toml``. Release 1.7 stays the base: both of
its grades are signed off again from the same checkout, on a layout byte
for byte that of release 1.7, which still builds from commit 1b887ca.

The plan (specification, Derivative on four 512x64 SRAMs) gives the
memory map in pairs of 64-bit words, the port schedule with three
channels in flight, the read-path budget, the outline and the
floorplan, and was reviewed (rows D8-1 to D8-9). The first placement
fixed the outline (run r32), the trials set the read registers' clock
lag on the SRAM's own branch and the capacitance margin (run r33), and
run r34 signed the derivative off at 64.60 mW, over its power target.
The derivative then took two power changes of its own (the
specification, Power, reviewed in rows PW-1 and PW-2): its output
records stand in a rotating buffer whose entries are written through
their own clock gates, and its gap flags are clocked in 32 gated banks.
Run r36 signed off all three configurations from a clean checkout of
commit 289e87f:

=================================== ==================== ==================== ===============
Figure                              1.7, 137.5 MHz (r36) Derivative (r36)     Target of the
                                                                              derivative
=================================== ==================== ==================== ===============
Sign-off                            PASS, 29 checks      OPEN, 25 passed,     SIGNOFF PASS
                                                         4 open
Setup, worst mode and corner        +0.796 ns            +0.181 ns            +0.1 ns or more
SRAM read paths                     --                   +0.181 ns            +0.1 ns or more
Hold, worst mode and corner         +0.100 ns            +0.108 ns            0 or more
Clock skew, all sinks               0.482 ns             0.510 ns             0.6 ns or less
Insertion delay                     1.905 ns             1.932 ns             2.7 ns or less
Static IR drop, worst rail          0.31%                0.29%                3% or less
Current density, share of the limit 40%                  31%                  100% or less
Die area                            3,062,375 um2        2,793,118 um2        2.72 to 2.86
                                                                              mm2
Utilization at first placement      52.3%                52.3%                51.5% to 52.5%
Power at the workload               58.01 mW             57.74 mW             58.5 mW or less
Placed cells without spares         50,682               50,742               51,500 or less
Cell area with spares (um2)         863,954              855,749              870,000 or less
Spares                              924 (1.79%)          948 (1.83%)          2% or less
Latency, channel load               20, 0.873            20, 0.873            24, 1.0
=================================== ==================== ==================== ===============

What stays open: the locked run ``+test=init`` of the bench fails on the
derivative by the sweep's length alone, and with it the derivative's
gate-level runs of that case, coverage and mutants (which pass without
that run). These rows stand in ``signoff/pending``, and the derivative
is not signed off. The base's open rows are those of release 1.7. The
derivative's views are named ``rfi_slice_sram512_*``, and its pin list
keeps release 1.7's names, directions, edges and order (the integration
notes, Derivative on four 512x64 SRAMs). The release runs of both
designs are run r37. Run r35 holds the release runs of the derivative
before its power changes, on commit 6c966d8.

Release 1.7
-----------

Release 1.7 of ``rfi_slice`` is commit 1b887ca. It is a 150 MHz speed
grade of the block: the same RTL, function, registers, ports, cycle behavior,
outline and pins as release 1.6, laid out again at a core period of
6.666 ns and signed off under two configurations, ``rfi_slice`` at
137.5 MHz and ``rfi_slice_150`` at 150 MHz. The constraints take the
core period and every bound that follows from it from the grade's
configuration, and the views hold one set of constraint files for each
grade. Release 1.6 still builds from commit 8de2e79.

Release 1.6's layout was timed at 6.666 ns first (run r28): 308
endpoints missed by up to 0.361 ns, all long update paths that the 1.6
flow had sized to its margins at 7.272 ns. The plan in the
specification (150 MHz speed grade) weighed RTL copies of the slot
counter, the floorplan, release 1.5's clock tree and the flow's margins,
and was reviewed (rows SG-1 to SG-9). The trials (run r29) showed that
the 1.6 flow closes the same RTL, floorplan and clock tree at 6.666 ns,
and that release 1.5's tree would take power over the grade's target,
so release 1.7 changes neither the RTL nor the flow. Against release 1.6
(run r26):

=================================== ============ ============ ============ ===============
Figure                              1.6 (r26)    1.7, 137.5   1.7, 150     Target of 1.7
                                                 MHz (r30)    MHz (r30)
=================================== ============ ============ ============ ===============
Setup, worst mode and corner        +0.245 ns    +0.796 ns    +0.190 ns    +0.1 ns or more
Hold, worst mode and corner         +0.112 ns    +0.100 ns    +0.100 ns    0 or more
Clock skew, all sinks               0.427 ns     0.482 ns     0.482 ns     0.6 ns or less
Insertion delay                     2.079 ns     1.905 ns     1.905 ns     2.7 ns or less
Power at the workload               58.1 mW      58.0 mW      63.3 mW      64.0 mW or less
                                                                           at 150 MHz
Static IR drop, worst rail          0.31%        0.31%        0.33%        3% or less
Current density, share of the limit 45%          40%          44%          100% or less
Placed cells without spares         50,237       50,682       50,682       51,500 or less
Cell area with spares (um2)         850,643      863,954      863,954      870,000 or less
Hold cells                          1,145        1,022        1,022        1,000 or less
Repair buffers                      5,625        5,817        5,817        5,500 or less
Channel load                        0.873        0.873        0.80         1.0 or less
Wirelength                          4.07 m       4.05 m       4.05 m
=================================== ============ ============ ============ ===============

A clean checkout of commit bb36989 gave SIGNOFF PASS under both
configurations with every own check (run r30), and the release runs on
1b887ca gave SIGNOFF PASS under both with every figure of the record
(run r31). The views of that layout, with the constraints of each grade,
were built at 1b887ca. Later commits change documents and records, and
add a summary of the timing models' port arcs (``make
views-lib-summary``) with its self-test. The hold cells and repair
buffers of release 1.6's back-end plan and the placed cells against the
requirement's 33,000 stay open in ``signoff/pending``. The abstract's
pins, shapes and obstructions and the pin list equal release 1.6's, and
the antenna properties of 439 pins follow the new routes (the
integration notes, Changes from release 1.6).

Release 1.6
-----------

Release 1.6 of ``rfi_slice`` is commit 8de2e79. It takes ``CONTROL[9]``
``FREEZE_ALL``, which release 1.5 added by a metal-only ECO, into the RTL
with its bench, model and cases, and lays the block out again on the
outline, floorplan, pins and pin order of release 1.5 with fewer
back-end cells and less power. The function, registers, constraints and
clocks are those of release 1.5. The ``rfi_slice_eco2`` configuration and
the ECO's patches are retired, and release 1.5 still builds from commit
1c53d18.

The verification gains what release 1.5 listed as missing: the
interface description says which ``k`` an update in flight uses when
one ``CONTROL`` write changes ``k`` and ``FREEZE_ALL`` together, the
``freeze_k`` case tests it, the four-state check writes ``CONTROL[9]``,
and a read-back bench kills the read-enable mutant directly. The 13 hand
mutants of the ECO's lines and two of the ``k`` rule fail the base bench
(``make hand-mutants``).

The back end was measured first (run r25) and the specification's
back-end plan was reviewed (rows BR-1 to BR-8). Hold repair takes delay
cells alone, ``scan_en`` has a tree of its own at the fanout floor,
placement keeps none of the buffers that it tries, repairs use buffers
and sizing without inverter pairs, copied gates or rebuilt logic, cells
with slack are sized down, the clock tree ends on ``sg13g2_buf_2``
leaves, and the routed stage repairs in rounds. Against release 1.5's
base layout (run r23):

=================================== ============ ============ ===============
Figure                              1.5 (r23)    1.6 (r26)    Target
=================================== ============ ============ ===============
Power at the workload               60.1 mW      58.1 mW      58.3 mW or less
Hold cells                          1,519        1,145        1,000 or less
Repair buffers                      6,547        5,625        5,500 or less
Clock tree cells                    1,209        1,766
Placed cells without spares         50,305       50,237       48,800 or less
Placed cells with spares            51,229       51,161
Cell area (um2)                     856,194      850,643
Setup, worst mode and corner        +0.471 ns    +0.245 ns    +0.2 ns or more
Hold, worst mode and corner         +0.078 ns    +0.112 ns    0 or more
Clock skew, all sinks               0.332 ns     0.427 ns     0.6 ns or less
Insertion delay                     1.758 ns     2.079 ns     2.7 ns or less
Static IR drop                      0.32%        0.31%        3% or less
Current density, share of the limit 53%          45%          100% or less
Wirelength                          3.99 m       4.07 m
=================================== ============ ============ ===============

A clean checkout of commit dbb0e20 gave SIGNOFF PASS with every own
check and the views (run r26), and the release run on 8de2e79 gave
SIGNOFF PASS with every figure of the record (run r27). Later commits
change documents and records only. Power and setup meet the release's
targets. The hold cells, repair buffers and placed cells without spares
miss theirs and stand in ``signoff/pending`` with their figures and what limits
them, as does ``placed_cells`` against the requirement's 33,000. The
abstract's pins, shapes and obstructions and the pin list equal release
1.5's, and the antenna properties of the pins follow the new routes
(the integration notes, Changes from release 1.5). The release
mutants with the locked bench alone stay 28 of 30, the survivors of 1.4
and 1.5. Release 1.5 still builds from commit 1c53d18. The own checks
and views were run in run r26 and not again in the release run.

Release 1.5
-----------

Release 1.5 of ``rfi_slice`` is commit 1c53d18. It adds
``CONTROL[9]`` ``FREEZE_ALL`` to release 1.4 by a metal-only ECO on 1.4's
routed database: while the bit is 1, every channel is filtered as usual
and adapts as if its ``FREEZE`` bit were set, so one write holds
adaptation on all 256 channels from one edge. The RTL and test changes
are ``eco/rtl.patch`` and ``eco/test.patch`` on the locked sources of
1.4, with the new ``freeze_all`` case, and the base design builds and
signs off as before (``signoff/rfi_slice.toml``), next to the ECO
(``signoff/rfi_slice_eco2.toml``).

The ECO connects six spare cells of the 1.4 field (a flip-flop and a
multiplexer of group 27, an ``a21oi`` and an inverter of group 6, a
``nor2`` and an inverter of group 15) and routes 17 nets on Metal1 to
Metal4 with every other wire held, so Via4, Metal5 and the top metals
keep the masks of 1.4, and the abstract and pin list are 1.4's byte for
byte, which closes ``abstract_antenna``. The review of the ECO's plan
gave rows E2-1 to E2-10 of the design review. The first runs of the
stage found spare pins that a held Metal2 wire covers, and a changed net
on Metal5 (run r22), and the stage now avoids both by query.

A clean checkout of commit 28aba04 gave SIGNOFF PASS for both
configurations with every own check and the views (run r23), and the
release runs on 1c53d18 gave SIGNOFF PASS for both (run r24).
Later commits change documents and records only. The ECO adds no cell
and routes again exactly the 17 nets of its change log. Setup is +0.471
ns and hold +0.078 ns as in 1.4, the freeze path through the new gates
keeps 0.747 ns, the used flip-flop holds by 0.420 ns with the clock
arrival of its leaf, and skew, insertion delay, IR drop, current density
and power are 1.4's. The patched bench holds 224 samples in its
freeze-all run, and the 13 mutants of the ECO's lines fail it.
``placed_cells`` stays in ``signoff/pending``. Chip integration takes
new netlists, SPEF, timing views, GDS and scan patterns, and software
gets one register bit (the integration notes, Changes from release
1.4). Release 1.4 still builds from commit 476484b. What was not run is
as for release 1.0 below.

Release 1.4
-----------

Release 1.4 of ``rfi_slice`` is commit 476484b. It is a new base of the
block: its RTL is the locked RTL of release 1.2 with the ``FLOORED``
counter of release 1.3 in it, and the whole block is laid out again on
the die, floorplan and pins of 1.2 and 1.3. Its constraints are those
of 1.2, and its testbench is the bench of 1.3's ECO, with the ``floor``
run and the ``registers`` case of the new register map. The counter's
function and register map are those of release 1.3.

The layout carries 77 groups of spare cells (924 cells, 1.80% of the
placed cells), so that the next release can fix the block in metal
alone. The specification derives their count, mix and 140 um spacing,
and states which fixes they take and which need the base layers. The
review of that plan gave rows SP-1 to SP-9 of the design review. The
census, the scan check and the target checks hold the field, and each
was seen to fail with one group removed. The ECO stage of release 1.3
is kept as reusable steps (``flow/eco_steps.tcl``).

A clean checkout of commit be8b8d6 gave SIGNOFF PASS with every own check
and the views (run r20), and the release run on 476484b gave SIGNOFF PASS
(run r21, 30 checks, every figure equal to the record). Later commits
change documents and records only. At the release the block has 51,229 placed cells (50,305
without the spares), setup +0.471 ns, hold +0.078 ns, skew 0.332 ns,
insertion 1.758 ns, IR drop 0.32%, current density 53% of the kit's
limit and power 60.1 mW. Setup is 0.044 ns short of release 1.2's,
on a path from the update's slot counter into the sum tree that neither
the counter nor the spares touch (run r20). The rules report is clean, and the floor
run reads ``FLOORED`` back as 22. The pin list equals release 1.3's
byte for byte and the abstract in every shape, but the abstract's
antenna properties changed with the new routes (``abstract_antenna`` in
``signoff/pending``). ``placed_cells`` stays in ``signoff/pending``.
Chip integration must take the new netlists, timing views, SPEF, GDS
and scan chains (the integration notes, Changes from release 1.3).
What was not run is as for release 1.0 below.

Release 1.3
-----------

Release 1.3 of ``rfi_slice`` is commit d3871b0. It is release 1.2
with the read-only ``FLOORED`` counter at 0x040, which counts the updates
whose matrix write-back raised a diagonal term of P to ``FLOOR`` (the
interface description, Registers). The counter was added as a functional
ECO on the routed database of release 1.2, whose RTL, constraints and
flow are unchanged and whose database ``make gds`` still rebuilds. The
ECO's RTL and test changes are the patches in ``eco/``, and its stage
(``flow/eco1.tcl``) copies the new logic into the routed database by
query, places it in free sites with every start cell held, clocks the
new registers from six leaf buffers of their own, stitches them into the
scan chains within the 2% balance, routes and repairs only what the
patch touched, and writes the ECO's database (runs r14 and r15). Its own
sign-off configuration, ``signoff/rfi_slice_eco1.toml``, has the same
limits, a goal of at least one floored update read back by the
testbench's floor run, and a frozen table that keeps the ports, pins,
pin order, outline, placement and clock tree of release 1.2.

A clean checkout of commit ef7a21b gave SIGNOFF PASS for both
``rfi_slice`` and ``rfi_slice_eco1`` with every own check on the ECO
layout and the views from the ECO database (run r15), and the release
runs on d3871b0 gave SIGNOFF PASS for both, with 30 and 31 checks
(run r16). Later commits change documents and records, and add the
ECO's proofs (``make eco1-proofs``: the counting property of
``FLOORED`` and the equivalence of a surviving mutant of the floor) and
the run of the locked ``registers`` case on the ECO design to the
landing checks, with no change to the design, the flow or the
sign-off configuration. The ECO added 502 cells (33
registers, 412 gates, 6 clock leaf buffers, 51 repair and hold cells),
moved, resized and removed none, and routed 1,817 nets again. At the
release the block has 50,863 placed cells, setup +0.270 ns, hold
+0.074 ns, skew 0.392 ns, insertion 1.717 ns, IR drop 0.40%, current
density 48% of the kit's limit and power 58.9 mW. The rules
report is clean, and the abstract and pin list equal release 1.2's
byte for byte. The floor run reads ``FLOORED`` back as 22. Chip
integration must take the new register map, netlists, timing views,
SPEF, GDS and scan chain lengths, and keeps the block's place and pins
(the integration notes, Changes from release 1.2). ``placed_cells``
stays in ``signoff/pending`` with 50,863, beside the locked
``registers`` case, which reads 0x040 as unmapped and fails there on
this release (``locked_registers_case``). The release's mutants are 28
of 30 with the ECO's bench alone, as for release 1.2. What was not run
is as for release 1.0 below.

Release 1.2
-----------

Release 1.2 of ``rfi_slice`` is commit 856407f. Its design files are
those of commit d5fa9e9, from whose clean checkout ``make signoff`` gave
SIGNOFF PASS with every own check passing (run r12), and the release run
(``signoff run --release``, run r13) gave SIGNOFF PASS on 856407f with
30 checks. It is
a derivative of release 1.1 with a smaller outline: the RTL, function,
ports and their edges, clocks, modes, constraints, budgets and scan
structure are those of 1.1, and its testbench is the locked bench with
the alpha bench, which the lock now holds too.

The outline is fixed again at the 1.1 RTL freeze, from the cells of its
first placement (run r08) at 52% starting utilization: 2,143.26 x
1,428.84 um in place of 2,302.02 x 1,534.68 um, 13% less area. The
floorplan was designed for it from the placement of 1.1 by unit group
(specification, Floorplan, and run r10). It keeps the four SRAM rows
with their pins toward the center line, sizes the channels at 64 um from
the nets at their mouths and the power stacks that cross them, and
fences the beam input and cleaned output port registers at their pins
with the beamlet stages. The design review of the floorplan gave rows
FR-1 to FR-4.

At the release, the block starts at 51.8% utilization and has 50,361
placed cells, setup +0.515 ns, hold +0.074 ns, skew 0.384 ns, insertion
1.707 ns, IR drop 0.40%, current density 48% of the kit's limit and
power 58.5 mW. ``start_utilization`` left ``signoff/pending``, and
``placed_cells`` stays there with its best figure. The equivalence of
the placed netlist with the RTL is now proved in two steps through the
synthesized netlist, because the single step gave no answer on the new
layout (run r11). Chip integration must redo the block's place, pins,
supply straps, reserved tracks, views and scan patterns, as the
integration notes list. What was not run is as for release 1.0 below.

Release 1.1
-----------

Release 1.1 of ``rfi_slice`` is commit e31f560. Its design files are
those of commit c2bbf31, from whose clean checkout ``make signoff`` gave
SIGNOFF PASS with every own check passing (run r08), and the release run
(``signoff run --release``, run r09) gave SIGNOFF PASS on e31f560 with
30 checks. Its function, ports, schedule, clocks, modes, constraints,
scan structure and outline are those of release 1.0, and its testbench
is the locked 1.0 bench. It recovers area by the specification's area
plan (run r07): 50,531 placed cells against 66,563, setup +0.615 ns,
hold +0.069 ns, skew 0.371 ns, insertion 1.725 ns, IR drop 0.46%, power
59.4 mW. The views hand off each mode's constraints per corner as
written by the timer, with plain port delays, and no file of the
sign-off tool. ``signoff/pending`` holds ``placed_cells`` (50,531
against about 33,000) and ``start_utilization`` (44.9% against 52% on
the outline frozen for 1.0). An extra bench for zero alpha at k = 15
covers a mutant that the locked bench misses; it does not count at a
release. What was not run is as for release 1.0 below, except that the
rtl check now rests on random cycles for 487 of 22,418 compare points.

Release 1.0
-----------

Release 1.0 of ``rfi_slice`` is commit 6c24d45. Its design files are
those of commit 23ec1ba, from whose clean checkout ``make signoff`` gave
SIGNOFF PASS with every own check passing (run r05), and the release run
(``signoff run --release``, run r06) gave SIGNOFF PASS on 6c24d45 with
30 checks. Later commits change only documents and tests.

Contents
~~~~~~~~

The release holds the RTL at 8 lanes with its testbench, model and
cases, the constraints of the ``func`` and ``shift`` modes, the layout
flow from synthesis to GDS with the ECO stage on the routed database,
the sign-off configuration, and the documents. ``make signoff`` rebuilds
from a checkout the hand-off that chip integration receives:

================================== =====================================================
Item                               Where it is built
================================== =====================================================
Routed database                    ``build/flow/final.odb`` and ``final.def``
GDS                                ``build/flow/final.gds``
Constraints                        ``constraints/func.sdc``, ``constraints/shift.sdc``
Rules report                       ``build/flow/reports/rules_report.rpt``
Views (LEF, Liberty, netlists,     ``build/flow/views``, listed in ``manifest.txt``
SPEF, SDC)
================================== =====================================================

The integration notes tell which view serves which corner and mode.

Figures
~~~~~~~

=================================== ===================== ==========================
Target                              Specification         Release 1.0 (r05, r06)
=================================== ===================== ==========================
Setup, every mode and corner        >= 0 ns               +0.644 ns
Hold, every mode and corner         >= 0 ns               +0.093 ns
Clock skew and insertion, ``clk``   <= 0.6 and 2.7 ns     0.351 and 1.601 ns
Rules report, three counts          0                     0
Static IR drop per rail             <= 3%                 0.35%
Outline                             fixed at RTL freeze   2,302.02 x 1,534.68 um
Placed cells                        about 33,000          66,563
=================================== ===================== ==========================

Pending
~~~~~~~

``signoff/pending`` holds one row, ``placed_cells``: 66,563 placed cells
against about 33,000 in the requirement, and just above the 66,000
ceiling of the limits. The sum tree and crossbar, the reciprocal,
steering, tables and ports, and the buffers that the Liberty's fanout
limit of 8 needs make up the excess (runs r03 and r04). The release
bars do not judge this row, which is the project's own.

What was not run
~~~~~~~~~~~~~~~~

* The SRAMs are black boxes in DRC and LVS, and their timing and power
  rest on the kit's Liberty views, which are abstract models. Figures
  that involve the SRAMs' timing are therefore estimates.
* The block has no metal or active fill, so the density rules were not
  checked. The release run left out the kit's extra DRC rules, as its
  bars do for a block of this size, and run r05 ran them.
* Power is taken at the typical corner from a simulation without cell
  delays, so glitch power is left out. The static IR drop assumes ideal
  supplies at the TopMetal1 pins.
* The rtl check rests on random cycles for 62 of 26,197 compare points.
* No crosstalk or noise analysis was run.
* The timing models cover the ``func`` mode only, and no chip-level
  router has been tried on the abstract.
* Surviving mutants that are neither proved nor killed, and the other
  limits of the verification, are listed in the verification document.
