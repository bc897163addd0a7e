r03: size record at 6, 7 and 8 lanes
=====================================

The frozen RTL was counted at ``LANES`` = 6, 7 and 8, unit by unit after
synthesis and by kind of cell after placement, and at 8 lanes also on
the routed layout. The RTL is that of commit e09e38d, which commit
c930f72 leaves unchanged. Every layout figure below comes from a clean
export of commit c930f72, which holds the shared tie cells, built with
``THREADS=4`` in build folders of its own:

* ``make place BUILD=... LANES=6`` and ``LANES=7``;
* ``make gds BUILD=... LANES=8``, which runs to the ECO stage and the GDS;
* ``make size-record``, which synthesizes each lane count with every
  module kept, for counting only;
* ``make census`` on each ``place.def``, and with
  ``CENSUS_DEF=.../final.def`` on the routed layout.

The census rule and the size record are new. The census is included
from ``flow/census.mk``; until the Makefile includes it, you run it as
``make -f Makefile -f flow/census.mk census``. Give it the same
``LANES`` as the build, because the layout is rebuilt when the stage
inputs differ.

State of the placement scripts
------------------------------

The shared tie cells had landed when the counts were taken. Each count
names the placement script it came from:

===================== ========= ============= ========================================
Layout                place.tcl tie_cells.tcl Source
===================== ========= ============= ========================================
6, 7, 8 lanes, routed 54e8acfe  2583922e      commit c930f72
8, first shared ties  54e8acfe  37849857      commit e09e38d with the first version of
                                              the shared ties, before it was committed
8, one tie per load   02137f84  none          commit e09e38d
===================== ========= ============= ========================================

The hashes are ``git hash-object`` blob hashes, shortened.

Cells by unit after synthesis
-----------------------------

The flow's own synthesis stays flat. The counting run uses the same
libraries, cells that must not be used, register policy (every register
kept under its name and polarity) and constraints, and keeps every
module. Because the bridge's crossing registers are named with a slash
once their module is kept, the counting run reads a copy of the
functional constraints with that separator, so that the clock crossings
stay bounded as in the flat run. Logic optimized across module borders
is lost, so the totals run 0.6% to 1.1% above the flat synthesis:

====== =========== =============== ===============
LANES  Flat        Hierarchy kept  Difference
====== =========== =============== ===============
8      58,025      58,472          +447
7      57,802      58,130          +328
6      53,434      54,011          +577
====== =========== =============== ===============

Cells of each module, all its instances together, at 8 lanes with
flip-flops and logic apart, and in all at 7 and 6 lanes. The SRAM macros
are not counted, and a clock gate is one ``sg13g2_slgcp_1`` cell, counted
as logic:

============================== ========= ========= ========= ========= ========= =========
Module                         Instances Flops 8   Logic 8   Cells 8   Cells 7   Cells 6
============================== ========= ========= ========= ========= ========= =========
``mult_lane``                  8         1,120     12,885    14,005    12,278    10,496
``lane_array``                 1         0         24        24        62        18
``operand_xbar``               1         835       6,528     7,363     7,588     7,506
``sum_tree``                   1         1,012     13,463    14,475    15,625    13,861
``reciprocal``                 1         272       4,231     4,503     4,504     4,507
``steering``                   1         643       3,585     4,228     4,241     4,236
``sine_rom``                   2         0         1,195     1,195     1,199     1,204
``beam_in``                    1         489       2,104     2,593     2,497     2,066
``clean_out``                  1         780       88        868       868       868
``beamlet_pipe``               1         260       0         260       260       260
``ahb_slave``                  1         45        135       180       179       181
``ahb_bridge``                 1         83        191       274       274       274
``reg_file``                   1         694       2,411     3,105     3,115     3,136
``update_seq``                 1         1,179     3,290     4,469     4,498     4,469
``state_init``                 1         14        37        51        53        52
``sram_256x64``                8         475       277       752       752       752
``clock_gate``                 20        0         20        20        20        19
``sync_2ff``, ``reset_sync``   5         10        3         13        11        13
``rfi_slice`` (top)            1         0         94        94        106       93
Total                                    7,911     50,561    58,472    58,130    54,011
============================== ========= ========= ========= ========= ========= =========

The same units grouped as in the requirement's estimates:

=================================== ======== ======== ======== ======== ========
Group                               Estimate 8 lanes  Excess   7 lanes  6 lanes
=================================== ======== ======== ======== ======== ========
Lanes                               14,000   14,029   +29      12,340   10,514
Operand registers and crossbar      6,500    21,838   +15,338  23,213   21,367
Reciprocal, steering and interfaces 7,000    14,866   +7,866   14,785   14,361
Control                             5,500    7,739    +2,239   7,792    7,769
Total after synthesis               33,000   58,472   +25,472  58,130   54,011
=================================== ======== ======== ======== ======== ========

The lanes are ``mult_lane`` and ``lane_array``. The operand registers
and crossbar are ``operand_xbar`` and ``sum_tree``. The reciprocal,
steering and interfaces are ``reciprocal``, ``steering``, ``sine_rom``,
``beam_in``, ``clean_out``, ``beamlet_pipe``, the AHB slave and bridge,
the synchronizers and the SRAM wrappers. Control is ``update_seq``,
``reg_file``, ``state_init``, the clock gates and the top level.

Placed cells by kind
--------------------

``make census`` sorts every cell of a layout into one kind, from the
masters' LEF class and timing view, the clock nets found back from the
clock pins, and the name stems that the flow's stages give their cells.
It fails on a cell that fits no kind. Fill, decap, tap and antenna cells
and the SRAMs are counted apart from the placed cells.

=============================== ======== ======== ======== ========= ========= =========
Kind                            6 lanes  7 lanes  8 lanes  8 routed  8, first  8, one
                                                                     shared    tie per
                                                                     ties      load
=============================== ======== ======== ======== ========= ========= =========
Logic                           43,093   47,017   47,281   46,797    47,279    47,368
Flip-flops (scan)               7,461    7,898    7,911    7,911     7,911     7,911
Tie cells                       974      1,021    1,026    1,026     2,495     7,586
Clock tree buffers, inverters   0        0        0        1,241     0         0
Hold delay cells                6        8        10       875       7         10
Repair buffers                  7,255    7,628    7,562    8,778     7,501     7,443
Lockup latches                  1        1        1        1         1         1
Clock gates                     19       20       20       20        20        20
**Placed cells**                58,809   63,593   63,811   66,649    65,214    70,339
Fill                            0        0        0        155,126   0         0
Antenna diodes                  0        0        0        7         0         0
=============================== ======== ======== ======== ========= ========= =========

Census of the routed layout at 8 lanes::

    census: reading /var/cache/rfi/size8/flow/final.def
    census: 1271 clock nets
    census: clock tree buffers and inverters       1241        21798
    census: hold delay cells                        875        10413
    census: repair buffers                         8778        61581
    census: placed cells                          66649      1048188
    census: 66649 placed cells, every cell classified

From synthesis to placement at 8 lanes the count grows by 5,786. Tie
cells add 1,024 (7,586 tie loads on 1,026 cells). Repair buffers add
7,562: 6,513 ``rebuffer`` cells from the timing-driven placement and
setup repair, 512 ``fanout`` and 56 slew and capacitance buffers, and
481 port buffers. The same steps remove 2,811 synthesis cells, most of
them buffers (the placement log reports 3,263 buffers chosen before
placement, GPL-9001). From placement to the routed layout the count
grows by another 2,838: 1,241 clock tree cells (four of them SRAM clock
delay buffers), 865 hold cells and 1,216 repair buffers, of which 976 are
``fanout`` buffers from the slew and capacitance repair on the global
routes, while the repairs take out 484 logic cells.

With the first version of shared ties, the placement repair gave every
SRAM pin that is tied off its own tie cell again (RSZ-9912 in that log,
1,518 cells). Commit c930f72 keeps the shared tie nets whole, which
brings the tie cells from 2,495 to 1,026.

Lane count
----------

========= ====== ========= ============ ============ =================
LANES     II     Channels  Synthesis    Placed       Saved against 8
========= ====== ========= ============ ============ =================
8         12     256       58,025       63,811       --
7         13     256       57,802       63,593       218 (0.3%)
6         16     192       53,434       58,809       5,002 (7.8%)
========= ====== ========= ============ ============ =================

``LANES`` stays at 8. Seven lanes save 218 placed cells and give
nothing back: the lanes lose 1,727 cells, but the sum tree gains 1,150,
because at 13 cycles the products of one matrix or weight term issue in
different cycles, so all ten accumulator units are in use (360 held
bits) against six at 8 lanes (216 bits). The interval also rises from 12
to 13 cycles, so the channel load of 256 channels goes from 0.873 to
0.945 and a stream 12 cycles apart is refused. Six lanes save 5,002
cells (3,509 of them in the lanes and 527 in ``beam_in``, whose gap flags
shrink to 192) but serve only 192 channels at 16 cycles, which misses
the requirement of 256 channels. Neither count comes near 33,000, since
the excess does not lie in the lanes.

Causes of the excess
--------------------

The lanes are on plan. Every other group is over its estimate, and none
of the excess scales with ``LANES``. The estimates leave no room for the
accumulation, division and finishing that the specification places in
the sum tree, nor for the per-channel state held in flip-flops.

**Operand registers and crossbar, +15,338.** ``sum_tree`` holds six
36-bit accumulator units at 8 lanes, each adding up to six lane products
through a table of 12 slots and three ages (216 held bits), the nine
``T`` terms (225 bits) and nine held quotients (225 bits) of the
division by lambda, two division units of 50 row bits each for every
``k`` from 4 to 15, two 38-bit filter accumulators, six gain finishers
with variable shifts, and the ceiling, saturation and floor of nine
24-bit terms. ``operand_xbar`` holds 835 operand bits next to the lanes:
``P17`` (153), the taps (192), the weights (102), two copies of ``pi17``
(204), ``k17`` (102) and the error (64), with the selection of both
operands of eight lanes and their pre-adders.

**Reciprocal, steering and interfaces, +7,866.** ``reciprocal`` alone
takes 4,503 cells (272 flip-flops in five stages of carry-save rows and
the seed table). ``steering`` holds two banks of six 32-bit coefficients
(384 bits), four 32-bit forward-difference accumulators with their
adders, and the channel-times-fraction product. The two 257-entry sine
tables take 1,195 cells, one table each for sine and cosine. ``beam_in``
holds 256 gap flags with their decode and read multiplexer and five
recent-grant entries of 15 bits. ``clean_out`` delays the cycle-1
record through 18 stages of 41 bits (738 flip-flops). The SRAM wrappers
hold 475 read-data pin registers and the beamlet bus 260.

**Control, +2,239.** ``reg_file`` holds the 512 bypass and freeze mask
bits with their 512-to-32 read multiplexer, four 32-bit event counters
and 52 configuration bits (694 flip-flops). ``update_seq`` holds 1,179
flip-flops, most of them SRAM write data: two stages of the 216-bit
matrix word, two of the 120-bit weights, the 128-bit history and the
123-bit weight word.

Limits of the placed count
--------------------------

The lowest count is 63,811 placed cells at 8 lanes (66,649 routed), on
commit c930f72. It is limited by the 58,025 cells after synthesis, of
which the sum tree and the crossbar hold 21,838, and by about 7,600
repair buffers at placement. The routed count adds the clock tree, the
hold cells and 1,216 more repair buffers.

What was checked and what was not
---------------------------------

* The census passed on every layout above, and its placed count equals
  the placement summary's cell count. ``make census-selftest`` shows it
  failing on a layout with a buffer that no stage names and a latch
  outside the scan stitch.
* At 7 lanes the RTL synthesizes and places with every placement check
  passing (setup slack +0.745 ns). The existing 6-lane testbench top
  takes ``LANES`` as a parameter, so it was built at 7 lanes without a
  new top. The committed cases are generated for 6 or 8 lanes, so a
  7-lane stream (256 channels 13 cycles apart, then 12 apart, 3,072
  samples, 256 refused) was generated by the reference model outside the
  repository. It passed bit-exact with ``BENCH PASS``. The 8-lane
  ``workload`` case failed on the 7-lane design with 20 mismatches, as
  it must. No 7-lane case is committed.
* The 6-lane bench (``make bench-lanes6``) passed.
* Sign-off, equivalence and the own layout checks were not run on these
  layouts. The 6- and 7-lane layouts were not routed.
* The message of commit c930f72 gives 63,989 cells at placement,
  against 63,811 here at 4 threads. The difference was not traced.
