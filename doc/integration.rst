Integration notes
=================

``rfi_slice`` is one of four slices on the RFI-mitigation chip. Each
slice cleans 256 channels of one polarization. The block is a hard macro
of 2,143.26 x 1,428.84 um (the derivative of release 1.8: 2,046.87 x
1,364.58 um) on IHP SG13G2, routed on Metal1 to Metal5, with
its supply pins on TopMetal1. This page tells you what the chip must
provide around a slice, which views you place, route, time and test it
with, and what the block leaves to you.

Release 1.7 is a 150 MHz speed grade of the same block: one layout,
closed at a core clock of 150 MHz, signed off at 150 MHz and at 137.5
MHz, so that the chip can run the slice at either frequency. Its RTL,
function, registers, ports and cycle behavior are those of release 1.6,
and it keeps the die, floorplan, pins and pin order of releases 1.2 to
1.6. The next section gives what changes for you from release 1.6, with
the figures of run r30, the sign-off of release 1.7 (commit bb36989).
The sections after it hold for release 1.7 where no later section
gives a figure of its own. Their figures come from the release that
they name, most of them from run r20, the sign-off of the release 1.4
layout.

Release 1.8 adds a derivative for a chip that wants a smaller slice: the
same block on four 512x64 SRAMs, on its own outline, at 137.5 MHz only.
Release 1.7 stays the block's base, and both are built from the same
checkout. The section below gives what a chip sees that differs in the
derivative. Everything else on this page holds for both.

Release 1.10 routes both designs again with every clock trunk on Metal4
and Metal5 (Changes from release 1.9). Where a figure below names the
layout of release 1.7 or 1.9, release 1.10's is in that section.

Derivative on four 512x64 SRAMs (releases 1.8 and 1.9)
-------------------------------------------------------

The derivative is the same module ``rfi_slice`` with the same ports,
registers, function and latencies in cycles. Build it with
``BLOCK=rfi_slice_sram512``. Its figures come from run r42, the
sign-off of release 1.10.

=================================== ======================= =======================
Figure                              Base, 137.5 MHz         Derivative
=================================== ======================= =======================
Die (um)                            2,143.26 x 1,428.84     2,046.87 x 1,364.58
Die area                            3,062,375 um2           2,793,118 um2
SRAMs                               8 x 256x64              4 x 512x64
Speed grades                        137.5 and 150 MHz       137.5 MHz
Sign-off configuration              ``rfi_slice``           ``rfi_slice_sram512``
Setup, worst (ns)                   +0.785                  +0.117
Hold, worst (ns)                    +0.100                  +0.107
Power at the workload               57.93 mW                58.55 mW
Static IR drop, VDD and VSS         0.30%, 0.29%            0.25%, 0.30%
Current density, share of limit     39% (VDD, Metal1)       34% (VDD, Metal1)
TopMetal1 straps, each net          28 at 75.84 um          27 at 74.88 um
Initialization sweep                256 cycles              256 cycles (1.8: 512)
=================================== ======================= =======================

What differs for the chip:

* Outline. The die is 96.39 um narrower and 64.26 um lower. The core
  margins are the base's (10.08 um west, 10.23 um east, 11.34 um south
  and north), routing stays on Metal1 to Metal5, and the supply pins on
  TopMetal1.
* Pins. Every pin keeps its name, direction, layer, edge and order
  along the edge, and ``make views-pin-order`` holds the derivative's
  pin list to release 1.7's. The positions are spread over the new
  edges: west pins from y = 223.0 to 684.2 um, east pins from 226.8 to
  850.1 um, south pins from x = 814.6 to 1,230.7 um. Take them from
  ``rfi_slice_sram512_pins.csv`` or the LEF, not from the base's.
* Power. The derivative takes 58.55 mW at the workload, 0.62 mW more
  than the base at the same clock. The four 512x64 SRAMs take 8.84 mW
  by the kit's views, against 3.54 mW for the base's eight 256x64, and
  the derivative's logic makes most of that up by clocking its output records
  and gap flags through gates (specification, Derivative on four 512x64
  SRAMs, Power). The SRAMs' share of the current is larger, so plan the
  supply and drop budget on the derivative's own figures. The 27 straps
  of each net stand at a pitch of 74.88 um, where the base has 28 at
  75.84 um.
* Reserved tracks. The rule is the base's: every fifth Metal5 track is
  kept free across the die (650 bands on the derivative), and the chip
  may route on them.
* Timing models. Take ``rfi_slice_sram512_slow.lib``, ``_typ.lib`` and
  ``_fast.lib``, each written in a session of its own, and the
  constraints ``rfi_slice_sram512_137p5_*``. The cell in every view is
  still ``rfi_slice``, so a chip that places the base and the derivative
  together must rename one. The derivative has no 150 MHz grade,
  because the 512x64's read (up to 6.56 ns of the 7.272 ns period at the
  slow corner) leaves no room at 6.666 ns.
* SRAMs. The four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` are black boxes in
  the block's DRC and LVS like the base's, with the kit's views. Their
  BIST pins are tied off, ``A_DLY`` high and ``A_BM`` high. Merge the
  kit's 512x64 GDS, not the 256x64's.
* Sweep. From release 1.9 the derivative's initialization timing is the
  base's. ``BRIDGE.core_ready`` rises 258 cycles after ``rst_n`` rises,
  and after an ``INIT`` written at edge ``W`` the first sample granted
  is the one taken at ``W + 265``. Release 1.8 swept 512 words and took
  514 cycles and ``W + 523``. The sweep now writes one marked word of
  each channel's weights and matrix (the specification, Derivative on
  four 512x64 SRAMs, Sweep), so software sees no difference from the
  base at all.
* Scan. Eight chains of 850 or 851 flip-flops, with the base's ports.
  Generate the patterns for the derivative's netlist.

Changes from release 1.9 (release 1.10)
---------------------------------------

For software nothing changes. The RTL, registers, cycles, outline,
placement, pins, pin order, supply straps and reserved tracks are those
of release 1.7 for the base and of release 1.9 for the derivative.

For the chip, release 1.10 is a new layout of both designs: the clock
tree, every route and the ECO's cells are built again, with every clock
net that drives a tree buffer on Metal4 and Metal5, clock-gate nets
included. The rules report judges each of those nets (415 in the base,
467 in the derivative) and finds no trunk wire on Metal1 to Metal3
beyond 2 um of a pin. Take every view, the GDS and the scan patterns
again. The figures of run r42, the sign-off of release 1.10:

=================================== ===================== ===================== =====================
Figure                              Base, 137.5 MHz       Base, 150 MHz         Derivative
=================================== ===================== ===================== =====================
Setup, worst (ns)                   +0.785                +0.179                +0.117
Hold, worst (ns)                    +0.100                +0.100                +0.107
Power at the workload               57.93 mW              63.18 mW              58.55 mW
Static IR drop, VDD and VSS         0.30%, 0.29%          0.33%, 0.31%          0.25%, 0.30%
Current density, share of limit     39% (VDD, Metal1)     43% (VDD, Metal1)     34% (VDD, Metal1)
Mean clock arrival, slow corner     1.70 ns               1.70 ns               1.80 ns
Clock skew, insertion delay         0.474, 1.899 ns       0.474, 1.899 ns       0.570, 2.064 ns
=================================== ===================== ===================== =====================

The base's port timing moves by 0.03 ns or less from release 1.7, as
``make views-lib-summary`` reads it from the models of both layouts
(worst port of each group at the first point of its table, ns):

=============== ================= ========== ========== ========== ==========
Ports           Arc               1.7 slow   1.10 slow  1.7 fast   1.10 fast
=============== ================= ========== ========== ========== ==========
``beam_*``      setup             -0.421     -0.436     -0.171     -0.176
``beam_*``      hold              0.924      0.920      0.353      0.351
``beamlet_in``  setup             -0.465     -0.482     -0.169     -0.178
``beamlet_in``  hold              0.914      0.923      0.349      0.350
``beamlet_out`` clock to output   2.388      2.368      0.928      0.912
``clean_*``     clock to output   2.343      2.313      0.936      0.924
``epoch``       setup             -0.352     -0.336     -0.160     -0.155
``epoch``       hold              0.702      0.689      0.297      0.294
``ahb_*`` in    setup             2.566      2.580      0.989      0.994
``ahb_*`` in    hold              0.195      0.196      0.084      0.084
``ahb_*`` out   clock to output   1.523      1.519      0.614      0.612
=============== ================= ========== ========== ========== ==========

Time the chip against the new models. The abstract keeps its pins,
shapes and obstructions, and the pin list is unchanged (``make
views-compare``). The antenna properties of 229 pins changed with the
new routes. The largest area ratio is now 125.7 (``beam_sof``), against
123.3 (``beam_chan[0]``), and the largest partial metal area stays 99.0
um2 (``clk``), so run the chip's antenna check at the block's pins
again.

Changes from release 1.6
------------------------

For software nothing changes. The registers, the update schedule and the
latencies in cycles are those of release 1.6.

For the chip, release 1.7 is a full-mask release on the same place,
outline, pins, pin order, supply straps and reserved tracks. Choose the
grade that the chip's core clock runs at:

=================================== ======================= =======================
Figure                              137.5 MHz grade         150 MHz grade
=================================== ======================= =======================
``clk`` period                      7.272 ns                6.666 ns
Sign-off configuration              ``rfi_slice``           ``rfi_slice_150``
Constraints                         ``rfi_slice_137p5_*``   ``rfi_slice_150_*``
Setup, worst (ns)                   +0.796                  +0.190
Hold, worst (ns)                    +0.100                  +0.100
Power at the workload               58.01 mW                63.26 mW
Static IR drop, VDD and VSS         0.31%, 0.29%            0.33%, 0.31%
Current density, share of limit     40% (VDD, Metal1)       44% (VDD, Metal1)
Cleaned output latency              20 cycles, 145.4 ns     20 cycles, 133.3 ns
Beamlet bus                         2 cycles, 14.5 ns       2 cycles, 13.3 ns
Channel load                        0.873                   0.80
=================================== ======================= =======================

The samples' channel load in each grade is the 3,072 update cycles of a
sample period over that period's cycles (3,520 or 3,840). ``hclk``
stays at 50 MHz with its AHB-Lite budgets of 9 ns, and scan shift at 25
MHz, in both grades. The port budgets are in ns and the same in both.

Take every view from ``build/flow/views`` again:

* the constraints of your grade. Each grade has its own files for each
  mode and corner, written from the routed layout at that grade's core
  period, with the port budgets as plain delays on the propagated clock.
  The port delays are the same in both grades. The clock period and the
  bounds of one core period (the bridge crossings, ``rst_n``,
  ``scan_out`` and the lockup latch) differ;
* the timing models (Liberty), SPEF and netlists. One set serves both
  grades, because a timing model holds the block's arcs and checks and
  no period. The models are written with the 150 MHz constraints. The
  clock tree still ends on ``sg13g2_buf_2`` leaves, and the mean clock
  arrival at the registers is now 1.71 ns at the slow corner, against
  1.90 ns in release 1.6, so time the chip again against the new
  models;
* the timing at the block's ports, as the models give it. With the
  shorter clock tree the outputs switch earlier, and most inputs need
  their data a little earlier and hold it for less time:

  =============== ================= ========== ========== ========== ==========
  Ports           Arc               1.6 slow   1.7 slow   1.6 fast   1.7 fast
  =============== ================= ========== ========== ========== ==========
  ``beam_*``      setup             -0.556     -0.421     -0.190     -0.171
  ``beam_*``      hold              1.090      0.924      0.393      0.353
  ``beamlet_in``  setup             -0.584     -0.465     -0.200     -0.169
  ``beamlet_in``  hold              1.097      0.914      0.394      0.349
  ``beamlet_out`` clock to output   2.823      2.388      1.053      0.928
  ``clean_*``     clock to output   2.520      2.343      0.975      0.936
  ``epoch``       setup             -0.702     -0.352     -0.285     -0.160
  ``epoch``       hold              1.072      0.702      0.430      0.297
  ``ahb_*`` in    setup             2.939      2.566      1.149      0.989
  ``ahb_*`` in    hold              0.117      0.195      0.051      0.084
  ``ahb_*`` out   clock to output   1.789      1.523      0.715      0.614
  =============== ================= ========== ========== ========== ==========

  Each figure is the worst port of its group, in ns from the clock pin,
  at the first point of its table (least transition and load), as
  ``make views-lib-summary`` reads it from the models of release 1.7 and
  of release 1.6 built from its layout at commit 8de2e79;
* the abstract and the pin list. Pins, shapes and obstructions equal
  release 1.6's, and the pin list is 1.6's byte for byte (``make
  views-compare``). The antenna properties of 439 of the 493 signal pins
  changed with the new routes to them. The largest area ratio is now
  123.3 (``beam_chan[0]``), against 118.5 (``beam_chan[5]``) in release
  1.6, and the largest partial metal area 99.0 um2 (``clk``), against
  50.1 um2 (``scan_en``). Run the chip's antenna check at the block's
  pins again;
* the GDS and the scan patterns, since every cell is placed again;
* the power and drop budget, at the grade that you run.

The spare field is laid again on the new placement to the same plan: 77
groups of the same 12 cells and names, every point of the standard-cell
area within 140 um of a group. At 150 MHz the transition limit of a
metal-only fix is 0.667 ns, and the weakest spare kind then reaches 121
um (the specification, Spare cells, Reach).

Changes from release 1.5 (release 1.6)
--------------------------------------

For software nothing changes from release 1.5. ``CONTROL[9]``
``FREEZE_ALL`` is now a register of the block's RTL, with the function
and timing that release 1.5 gave it. The interface description now also
says which ``k`` an update in flight uses when one ``CONTROL`` write
changes ``k``, and how software avoids an update that mixes two values
of ``k``: set ``FREEZE_ALL``, wait 56 ``clk`` cycles, and write the new
``k`` (the interface description, Registers).

For the chip, release 1.6 is a full-mask release: every cell is placed
and every net routed again, so every mask of the block changes. The
block's place, outline, pins, pin order, supply straps and reserved
tracks do not. Take every view from ``build/flow/views`` again:

* the abstract. Its pins, shapes and obstructions equal release 1.5's
  and the pin list is 1.5's byte for byte (``make views-compare``). The
  antenna properties of 448 of its 484 pins changed with the new routes
  to them. The largest area ratio is now 118.5 (``beam_chan[5]``),
  against 180.2 (``beamlet_in[20]``) in release 1.5, and the largest
  partial metal area 50.1 um2 (``scan_en``), against 19.7 um2
  (``hclk``). Run the chip's antenna check at the block's pins again;
* the netlists and the GDS;
* the timing models, SPEF and constraints of each corner and mode. The
  clock tree now ends on ``sg13g2_buf_2`` leaves, and the mean clock
  arrival at the registers is 1.90 ns at the slow corner, against
  about 1.7 ns in release 1.5, so time the chip again against the new
  models;
* the scan patterns. The eight chains are ordered again by placement and
  hold the spare flip-flops of the new field, and ``scan_en`` has a tree
  of its own at the fanout floor (978 buffers);
* the power and drop budget. The block takes 58.1 mW at the workload,
  against 60.1 mW, with a static drop of 0.31% and 45% of the kit's
  current density limit.

The spare field is laid again on the new placement to the same plan: 77
groups of the same 12 cells and names, every point of the standard-cell
area within 140 um of a group (section Spare cells).

Changes from release 1.4 (release 1.5)
--------------------------------------

For software, ``CONTROL`` (0x010) gains bit 9, ``FREEZE_ALL``. It is
read and written, resets to 0 with the core reset and keeps its value
through a fabric reset. While it is 1, every channel is filtered as
usual but adapts as if its ``FREEZE`` bit were set, from the edge of the
write on, and ``FLOORED`` and ``NEGALPHA`` stop counting. The masks keep
their values. Every ``CONTROL`` write sets the bit from bit 9 of its
data, so software that changes ``k`` or writes ``INIT`` must write bit 9
with the value it wants. Software for release 1.4 that wrote bit 9 as 0
runs unchanged. The interface description gives the timing and the
cases where requests meet.

For the chip, the block's place, pins, abstract and pin list are those
of release 1.4 byte for byte, antenna properties included (``make
eco2-views-compare`` at commit 1c53d18). The GDS changes in ``Metal1`` to ``Metal4`` and
``Via1`` to ``Via3`` only: ``Via4``, ``Metal5``, ``TopVia1``,
``TopMetal1``, ``TopVia2``, ``TopMetal2`` and every base layer keep
their masks, as the sign-off's frozen check shows. Its views, built from the ECO's
database, changed in these:

* the netlists, in which six spare cells now drive logic, and the GDS;
* the SPEF of each corner, for the 17 changed nets and their
  neighbours' coupling;
* the timing models and constraints of each corner. The port budgets
  that the typical and fast constraints resolve moved by 1 ps at most,
  and the slow corner's constraints are unchanged;
* the scan patterns, made again from the 1.5 netlist. The chains keep
  their order and length, but the used spare flip-flop in chain 5 now
  captures the ``CONTROL`` write path, and ``smp_freeze`` and the read
  data register capture through new gates.

The block's power at the workload (60.1 mW), its static drop (0.32%)
and its current density are those of release 1.4 (run r23).

Changes from release 1.3
------------------------

The function, the registers (``FLOORED`` at 0x040 included), the
ports, the pins, the clocks, the modes, the constraints and the port
budgets are those of release 1.3. The cells and routes inside the block
are new. If you integrated release 1.3, redo the following:

* The timing views. Take the Liberty, SPEF and SDC of every corner and
  mode from ``build/flow/views``. Clock latencies and port slacks
  changed (section Clocks), so time the chip again.
* The netlists, for timing, simulation and LVS, and the GDS.
* The scan patterns. The eight chains are ordered again by placement
  and hold the spare flip-flops (section Test).
* The power and drop budget, for the block's power at the workload
  (section Supplies).
* The chip's antenna check at the block's pins. The abstract equals
  release 1.3's in every pin, shape and obstruction, and the pin list
  byte for byte (``make views-compare``, run r20), but the antenna
  properties of the pins (partial metal and cut areas, area ratios)
  follow the new routes to them and changed.

If you integrated release 1.2, take the register map as well:
``FLOORED`` is a read-only register at 0x040, which release 1.2 left
unmapped with ERROR (the interface description, Registers).

You keep the block's place, pins, supply straps and reserved tracks.

Spare cells
-----------

The layout carries 77 groups of spare cells for metal-only fixes (the
specification, Spare cells). Each group has one ``sg13g2_inv_1``,
``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``xnor2_1``, ``mux2_1`` and ``sdfrbpq_1`` and their own two
``sg13g2_tielo`` and one ``sg13g2_tiehi``, 924 cells in all. The cells
are named ``spare_g<N>_<kind>`` (``spare_g0`` in the south of the spine
to ``spare_g76`` in the north, ordered by row), and their tie nets
``spare_g<N>_low0``, ``low1`` and ``high``. Groups stand across the
center band, the spine and beside the port fences, none in an SRAM
channel or a port fence, and every point of the standard-cell area
outside the channels is within 140 um of one. The spare gates have their
inputs tied and their outputs open, so they take no part in the
function. The spare flip-flops are clocked by ``clk``, sit in the scan
chains and hold 0 in functional mode. The netlists and the LVS netlist
hold every spare, and the timing views see only the flip-flops' clock
and scan pins. Nothing at the chip connects to them.

Changes from release 1.1
------------------------

These held for release 1.2 and still hold for 1.3 and 1.4.

Release 1.2 has the RTL, ports, registers, clocks, modes, constraints
and scan structure of release 1.1 on a smaller outline, fixed again at
52% starting utilization. If you integrated release 1.1, redo the
following:

* The block's place on the chip. The die is 2,143.26 x 1,428.84 um
  (3,062,375 um2) in place of 2,302.02 x 1,534.68 um, still 3:2 with the
  long side west to east.
* Every pin position. The pin regions moved with the SRAM rows (section
  Pins). Take the new positions from the abstract.
* The supply connection. There are 28 TopMetal1 straps of each net in
  place of 30, at the same pitch and the same offsets from the west core
  edge, and shorter (section Supplies). Place your TopVia2 arrays again,
  and redo your static drop with the block's new current.
* The reserved Metal5 tracks. There are 681 in place of 731, on the
  same grid from the block's lower edge.
* Every view (abstract, timing models, SPEF, netlists and the hand-off
  constraints). The clock latencies and the slack over each port budget
  changed (section Clocks), so time the chip again against the new
  models.
* The scan chains. The eight chains are ordered again by placement, so
  test patterns for the chip must be generated again (section Test).

The function, the registers, the port budgets, the resets and the clock
frequencies do not change.

Pins
----

Signal pins lie on three edges, and the north edge has none. Every pin
is a minimum-width wire end at the die edge.

====== ============================================ ===== ======== ================ ================== =====
Edge   Ports                                        Pins  Layer    Shape (um)       Span (um)          Pitch
====== ============================================ ===== ======== ================ ================== =====
West   ``beam_*``, ``beamlet_in``                   204   Metal3   0.72 x 0.20      y 333.06 to 716.10 0.84
East   ``clean_*``, ``beamlet_out``                 172   Metal3   0.72 x 0.20      y 336.42 to 853.86 0.84
South  ``ahb_*``, ``epoch``, ``clk``, ``rst_n``,    117   Metal2   0.20 x 0.72      x 814.56 to        0.96
       ``hclk``, ``scan_en``, ``test_mode``,                                        1,324.32
       ``scan_in``, ``scan_out``
====== ============================================ ===== ======== ================ ================== =====

The spans and the least pitch come from ``make views``. Every pin
stands where release 1.2 placed it, and releases 1.3 and 1.4 keep those
places byte for byte in the abstract and the pin list. The regions that
the pins were placed in are:

* West and east pins stay between y = 332.90 and 1,095.94 um, the
  height of the center band between the second and third SRAM rows, less
  20 um at each end.
* South pins stay between x = 814.56 and 1,328.64 um, the spine between
  the west and east SRAM columns, less 20 um at each side.

Take the positions from the abstract or from ``rfi_slice_pins.csv`` of
the release views, never from this page. The ports, their directions and
their clocks are listed in the interface description, section Ports.

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``. Each is a set of
vertical TopMetal1 straps over the whole core height, and every strap is
a port of the pin in the abstract. The SRAMs' ``VDD!``, ``VDDARRAY!``
and ``VSS!`` are joined to ``VDD`` and ``VSS`` inside the block.

====== ========= ====== ========= ================= ========= ====================
Net    Layer     Straps Width     First center (x)  Pitch     Extent (y)
====== ========= ====== ========= ================= ========= ====================
VDD    TopMetal1 28     2.20 um   29.28 um          75.84 um  11.34 to 1,417.50 um
VSS    TopMetal1 28     2.20 um   67.20 um          75.84 um  11.34 to 1,417.50 um
====== ========= ====== ========= ================= ========= ====================

The straps are read from the abstract and follow from the fixed core.
TopMetal1 holds
nothing else, and TopMetal2 is left to the chip. Run your TopMetal2
straps east to west across the block and join them to every TopMetal1
strap that they cross with TopVia2. The block's drop was computed with
every strap fed as a source, so the chip must feed every strap.

The supply limit is a static drop of 3% per rail. The block uses 0.32%
of it (3.78 mV on VSS), which leaves 2.68% (32.2 mV of 1.20 V) to the
chip's grid from its supply to the TopMetal1 straps. At the workload the
block draws 60.1 mW at the typical corner, which is 50 mA on each rail
at 1.20 V. The current density of the block's own grid is 53% of the
kit's DC limit at most, in a Metal1 VSS rail near the west edge.

Reserved Metal5 tracks
----------------------

One horizontal Metal5 track in five is kept free of block wiring over the
whole width of the block, so that the chip can route east to west across
it.

============================== =========================================
Property                       Value
============================== =========================================
Layer, direction               Metal5, horizontal
Pitch                          2.10 um (every fifth track of 0.42 um)
First track                    0.84 um above the block's lower edge
Count                          681
Open band on each track        0.62 um, centered on the track
Wire on a track                0.20 um, the layer's minimum width
============================== =========================================

The band is one minimum wire and its minimum spacing of 0.21 um on each
side, and no block shape lies inside one (the rules report).
The die height is a whole number of 0.42 um tracks and the tracks lie
symmetrically, so in R0 and MX alike a reserved track falls on y = 0.84
+ 2.10 k from the block's lower edge. Place the block with its lower
edge on your Metal5 track grid and the reserved tracks are tracks of
yours.

In the abstract, Metal5 is obstructed only between the bands. These
obstructions carry ``DESIGNRULEWIDTH 0.20``, so that your router spaces
a wire on a track by the minimum spacing and not by the wide-metal
spacing of 0.24 um. That is safe because the block's signal wires all
have the minimum width, and its wider supply shapes keep the wide
spacing from a wire on any track. ``make views`` checks both on the
layout. Route straight across, because a via has no room in the band.

The layout itself carries a 0.20 um obstruction on every reserved track,
which hands the tracks over for the block's own checks. These are left
out of the abstract.

Clocks
------

Feed ``clk`` (137.5 or 150 MHz, the grade that you take) and ``hclk``
(50 MHz) at their south pins. The
two clocks are asynchronous, and the block carries its own
synchronizers for every crossing between them. Each tree starts at its
pin.

========== =============== =========== ======= ====================================
Clock      Insertion delay Skew        Source  Notes
========== =============== =========== ======= ====================================
``clk``    1.758 ns        0.332 ns    r20     Every sink, SRAM clock pins included
``clk``    --              0.205 ns    r20     Registers only, ``make clock-report``
``hclk``   0.719 ns        0.057 ns    r20     ``make clock-report``
========== =============== =========== ======= ====================================

The insertion delays are the latest arrival at a sink at the slow
corner. The SRAM clocks are taken about 0.2 ns ahead of the registers,
so that read data has time to reach its pin register. The eight SRAM
clock pins lead the mean register arrival by 0.120 to 0.233 ns (``make
clock-report``). The timing models carry each tree's
delay as clock-tree arcs, so your tree can balance against the block's
latency at each corner.

The port budgets of the specification count from the mean arrival of
``clk`` or ``hclk`` at the block's registers. Minimum delays are 0 ns,
every input is assumed to be driven by ``sg13g2_buf_4``, and every output
drives 25 fF. The slack left over each budget is in the last columns, at
the slow corner for setup and at the fast corner for hold (``make
views-ports``, which times each corner in a session of its own, as the
timing models are written, so that its hold figures can lie some tens
of ps from the sign-off run's).

================================ ======== ============ ============= ========== =========
Ports                            Clock    Input (ns)   Output (ns)   Setup (ns) Hold (ns)
================================ ======== ============ ============= ========== =========
``beam_*``                       ``clk``  2.6                        3.397      0.069
``beamlet_in``                   ``clk``  2.9                        3.083      0.068
``beamlet_out``                  ``clk``               3.3           2.649      0.112
``clean_*``                      ``clk``               3.6           2.439      0.115
``epoch``                        ``clk``  3.3                        2.697      0.127
``ahb_*`` inputs                 ``hclk`` 9.0                        7.575      0.060
``ahb_*`` outputs                ``hclk``              9.0           8.983      0.152
================================ ======== ============ ============= ========== =========

Over the whole block the sign-off run met setup by 0.471 ns (``func``,
slow corner) and hold by 0.078 ns (fast corner).

The cleaned output of every sample leaves exactly 20 cycles after the
sample is taken, whether it was filtered or bypassed, so the correlator
can align the four slices on a fixed offset. The beamlet bus takes
exactly two cycles.

Resets
------

``rst_n`` (core reset) and ``ahb_resetn`` (fabric reset) are independent.
You can assert either one alone, and the other domain goes on working.
The behaviour at the ports is given in the interface description,
section Resets.

========================= ========================================= ==========================================
                          Core reset, ``rst_n`` low                 Fabric reset, ``ahb_resetn`` low
========================= ========================================= ==========================================
Assertion                 At any time, without a clock              At any time, without a clock
Release                   At any time. The block releases it        On an ``hclk`` edge, within the AHB
                          through a two-stage synchronizer on       input budget, because it reaches the
                          ``clk``                                   ``hclk`` flip-flops without a
                                                                    synchronizer
East port, beamlet bus    ``clean_*`` and ``beamlet_out`` are 0.    Unaffected
                          ``beamlet_out`` follows again from the
                          fourth ``clk`` edge after release
Beam port, ``epoch``      Ignored                                   Unaffected
AHB port                  ``ID`` and ``BRIDGE`` answer. Every       ``ahb_readyout`` 1, ``ahb_resp`` OKAY,
                          other access gets ERROR until the sweep   ``ahb_rdata`` 0, and no transfer is
                          after release has finished                taken
Ready again               When ``BRIDGE.core_ready`` rises, 258     In the first ``hclk`` cycle after
                          ``clk`` cycles after release and two      release
                          ``hclk`` cycles of synchronizer later
========================= ========================================= ==========================================

Outside scan test, the chip must hold ``test_mode``, ``scan_en`` and
``scan_in`` at 0 while either reset is asserted, as in functional
operation. Keep
``clk`` running through the release of the core reset and the sweep
after it, and ``hclk`` running whenever the fabric side must see the
core become ready. Poll ``BRIDGE.core_ready`` before the first core
access after a core reset.

Test
----

The block has full scan. Every flip-flop is a scan flip-flop of the
``sg13g2_sdfrbp`` family, stitched into eight chains balanced within 2%
and ordered by placement. The scan ports are on the south edge.

================ ============================================================
Port             Use
================ ============================================================
``test_mode``    1 in scan test. Bypasses the core reset synchronizer, so
                 that ``rst_n`` acts directly, and holds every SRAM disabled
``scan_en``      1 in shift. Opens every clock gate through its test enable
``scan_in[i]``   Head of chain i. Tie low outside scan test
``scan_out[i]``  Tail of chain i
================ ============================================================

In shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
25 MHz from the same tester edge. The ``shift`` constraints time exactly
this. Outside scan test, hold ``scan_en`` and ``test_mode`` at 0 and tie
``scan_in`` low. The functional constraints hold all three by case
analysis, so their paths are not timed in ``func``.

============ ========================= =======================================
Chain        Length                    Lockup latch
============ ========================= =======================================
0, 1, 2      844 flip-flops each
3            844 flip-flops            ``scan_lockup_3`` (``sg13g2_dllrq_1``)
4 to 7       843 flip-flops each
============ ========================= =======================================

The lengths come from ``build/flow/reports/scan_chains.rpt`` of ``make
place``, 6,748 flip-flops in all, of which 77 are the spare flip-flops
(16, 5, 10, 7, 5, 8, 7 and 19 in chains 0 to 7), which shift like every
other register. Chain 3 holds the ``hclk``
flip-flops and passes from ``hclk`` to ``clk`` through its lockup latch.
No other chain crosses a clock domain, and no chain ends on the first
stage of a synchronizer.

The SRAMs have no test access from the chip. Their BIST pins are tied
inside the block: ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
``A_BIST_BM`` to 0, and ``A_DLY`` and every bit of ``A_BM`` to 1. The
BIST enable, clock and strobes and ``A_DLY`` have a tie cell of their
own beside the pin. Because ``test_mode`` disables the SRAMs, scan does
not reach them. The SRAMs are exercised only by functional traffic
through the ports.

Fill and checks
---------------

The rows are filled with filler cells, but the block has no metal or
active fill. Density is therefore checked at chip level after your fill,
and the sign-off run checked DRC without the density rules. The eight
SRAMs are black boxes in DRC and LVS, and their timing rests on the
kit's Liberty at each corner. The sign-off run passed DRC, the kit's
extra rules included, and LVS with these exceptions, and the router and
the ECO stage left no violation.

Views
-----

``make gds`` builds the layout, and ``make views`` then writes every
view into ``build/flow/views`` from the routed layout that sign-off
reads. It never runs a layout stage itself. If the layout changes while
the views are written, ``make views`` fails and must be run again. To
build from another folder, give ``BUILD=DIR`` to both.

=========================== ================================================== ===================
File                        View                                               Corner or mode
=========================== ================================================== ===================
``rfi_slice.gds``           Layout as signed off, with the kit's cells and     --
                            SRAMs merged in under their own names
``rfi_slice.lef``           Abstract: pins, obstructions, supply pins on       --
                            TopMetal1, reserved Metal5 tracks open
``rfi_slice_pins.csv``      Signal pins with edge, layer and position          --
``rfi_slice.v``             Netlist without supplies and without filler        --
                            cells, for timing and simulation
``rfi_slice_pg.v``          Netlist with supplies and every cell, for LVS      --
``rfi_slice_slow.lib``      Timing model, 1.08 V, 125 C                        slow, ``func``
``rfi_slice_typ.lib``       Timing model, 1.20 V, 25 C                         typical, ``func``
``rfi_slice_fast.lib``      Timing model, 1.32 V, -40 C (SRAMs -55 C)          fast, ``func``
``rfi_slice_slow.spef``     Parasitics, capacitance times 1.12                 slow
``rfi_slice_typ.spef``      Parasitics, nominal                                typical
``rfi_slice_fast.spef``     Parasitics, capacitance times 0.88                 fast
``rfi_slice_150_func_*``    Constraints of the 150 MHz grade as signed off,    slow, typical and
                            port budgets as plain delays on the propagated     fast, ``func``
                            clocks
``rfi_slice_150_shift_*``   The same for ``shift``                             slow, typical and
                                                                               fast, ``shift``
``rfi_slice_137p5_func_*``  Constraints of the 137.5 MHz grade as signed off,  slow, typical and
                            port budgets as plain delays on the propagated     fast, ``func``
                            clocks
``rfi_slice_137p5_shift_*`` The same for ``shift``                             slow, typical and
                                                                               fast, ``shift``
``manifest.txt``            Every file above with its size, checksum and use,  --
                            and the checksums of the layout it came from
=========================== ================================================== ===================

Besides the views you receive the routed database (``final.def``), the
GDS and the rules report (``build/flow/reports/rules_report.rpt``).

==================================== ================================================
Target                               What it does
==================================== ================================================
``make gds``                         The layout, from the RTL to the GDS
``make views``                       Every view above, and the check of the abstract
``make views-check``                 The check of the abstract alone
``make views-ports``                 Slack over each port budget, at each corner
``make views-check-selftest``        The abstract check on a bad case, which it must
                                     fail
``make clock-report``                Insertion delay and skew of both clocks
==================================== ================================================

The abstract check reads the LEF back, confirms that every reserved
track is free of obstruction over the block's width with the spacing
that a wire on it needs, that the supply pins are on TopMetal1 and not
covered by an obstruction there, and that nothing of the block lies
above TopMetal1.

Note the following when you use the views:

* Each timing model is written in a session that loads its own corner
  only. With several corners loaded, the fast model would take the slow
  clock-to-output and hide hold misses at the chip.
* The models are written from the ``func`` constraints without their
  ``set_driving_cell`` lines, because the driver would otherwise be
  counted into every arc from an input. Put your own drivers on the
  block's inputs.
* The models include the block's 5% on-chip-variation derates. Do not
  derate the model cell again.
* The models leave out the exceptions that end on a port or a clock (the
  bound on ``scan_out`` and the crossings' bounds), so they are tighter
  there than the sign-off. Time ``shift`` and the scan ports flat, with
  ``rfi_slice.v``, the SPEF and the ``shift`` constraints of your grade.
* The kit gives one set of extraction rules, the nominal one. The slow
  and fast SPEF files scale every capacitance through their unit line,
  as the sign-off does for its maximum and minimum RC corners.
  Resistance is nominal in all three.
* The constraint files are written by the timer from the routed layout,
  one for each mode and corner, and read nothing else. In the block's
  own constraints a port budget counts from a register near the mean
  clock arrival. Each hand-off file gives it as a plain delay on the
  propagated clock instead: the budget plus that register's late
  arrival for an input's maximum delay and its early arrival for the
  minimum, the budget less the early arrival for an output's maximum
  delay and less the late arrival for the minimum. Use the file of the
  corner that you time, with its model and SPEF.
* The plain delays drop the common clock path between that register
  and the port's own register, so the ports time up to 0.11 ns worse
  than at sign-off and never better. ``make views`` times every file
  again and fails if a port slack rises above its signed-off value or
  falls more than 0.15 ns below it, and shows that check failing on a
  file with an optimistic budget.
