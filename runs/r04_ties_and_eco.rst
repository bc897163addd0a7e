r04: frozen outline, shared tie cells and the ECO stage
=======================================================

Run r02 signed off with 73,397 placed cells, and a tenth of them were
tie cells: placement gave every tie load its own cell. This run fixes
the outline that RTL freeze declared, shares the tie cells, removes the
constant registers that the tie loads revealed, and adds the ECO stage
on the routed database. The layout was rebuilt with ``make gds`` at 8
threads on the working tree of commit 74bf2ef and its successor
(the tie nets under dont_touch); every stage repeats exactly at that
thread count.

Outline
-------

The floorplan derived the die from the synthesized netlist on every
run, so any change in synthesis or tie handling moved it. The die
(2,302.02 x 1,534.68 um) and core (2,281.44 x 1,512.00 um at 10.08,
11.34 um) are now fixed figures in the settings. The floorplan stage
prints the start utilization that results::

    floorplan: cells 861539 um2, scan growth 114801 um2, tie cells 6880 um2, SRAMs 745444 um2
    floorplan: core 2281.44 x 1512.00 um, die 2302.02 x 1534.68 um, start utilization 50.1%

The locked die-area goal (3,532,800 to 3,532,900 um2) is met at
3,532,863 um2, and the target check holds the settings and the placed
die to the frozen figures.

Tie loads
---------

The tie loads of the placed design, by kind, before and after:

====================================================== ========= ========= ========= =========
Tie load                                               Loads     Cells     Loads     Cells
                                                       r02 flow  r02 flow  r04       r04
====================================================== ========= ========= ========= =========
``RESET_B`` of flip-flops without a reset in the RTL   5,922     5,922     5,890     see below
``RESET_B`` of the lockup latch                        1         1         1         1
SRAM BIST data, mask and address (``A_BIST_*``)        1,088     1,088     1,088     see below
SRAM BIST enable, clock and strobes                    40        40        40        40
SRAM delay select (``A_DLY``, tied high)               8         8         8         8
SRAM bit mask (``A_BM``, tied high)                    512       512       512       see below
SRAM data bits that no word uses (``A_DIN``)           45        45        45        see below
Constant ``D`` of registers                            34        34        2         see below
Total                                                  7,650     7,650     7,586     1,022
====================================================== ========= ========= ========= =========

In r04 a tie cell may serve loads of several kinds that lie close
together: 696 cells serve flip-flop resets alone, 24 bit-mask pins
alone, 125 BIST data pins alone and 128 a mix, besides the 48 that serve
one SRAM mode pin each and the one of the lockup latch.

Of the 34 registers with a constant ``D``, 32 were carry columns 0, 2, 4
and 6 of the middle stage of every multiplier lane. A SAT proof on the
lane's reduction tree (Yosys ``sat -prove``) showed them zero for every
pair of operands, so they served no function, and the lane now registers
only the live columns (design review CR-2). The two left are the
constant inputs of the reset synchronizer and of the bridge's core-alive
flag, which are their function.

Each tie cell now serves at most eight loads (the Liberty's fanout
limit) inside a 60 um box, from a step of the placement stage
(``flow/tie_cells.tcl``) that finds the loads by query after the first
global placement. The box is the area that average register density
fills with eight loads: 5,890 reset loads over about 2.7 mm2 of cell
rows give one load per 456 um2, and eight of them need a box of 60 um.
Such a net carries at most about 80 fF (eight pins of about 5 fF and up
to some 240 um of wire at 0.17 fF/um), about a quarter of the 0.3 pF
limit. The SRAM's BIST enable, clock and strobes
and its delay select keep one tie cell each, next to the pin, so that
coupling onto a shared wire cannot glitch a macro into test mode.

The first version of the step was undone by the placement repair, which
gave every SRAM pin its own tie cell again (1,693 of 2,488). The tie nets
are now dont_touch. The first version also named each tie cell and its
net alike, and the sign-off run's netlist reader refused that netlist
(``Failed to detect width for identifier \tie_L_LO_39``), with 873 tie
nets without parasitics. Cells and nets now have distinct names.

Cells
-----

Placed cells by kind from ``make census``, at placement on commits
e09e38d (one tie cell for each load) and c930f72 (shared tie cells),
both built at 4 threads, and on the routed layout after the ECO stage at
8 threads. Fill and antenna cells and the SRAMs are not counted.

================================ ========== ========== ==========
Kind                             Placed,    Placed,    Routed,
                                 e09e38d    c930f72    after ECO
================================ ========== ========== ==========
Logic                            47,368     47,281     47,175
Flip-flops (scan)                7,911      7,911      7,909
Tie cells                        7,586      1,026      1,022
Clock tree buffers, inverters    0          0          1,280
Hold delay cells                 10         10         1,185
Repair buffers                   7,443      7,562      7,971
Lockup latches, clock gates      21         21         21
Total                            70,339     63,811     66,563
================================ ========== ========== ==========

The routed count in r02 was 73,397. The start utilization that the
floorplan estimates fell from 51.6% to 50.1%, and the utilization at
placement from 52.4% to 50.9%, with slow-corner WNS at placement
+0.558 ns against +0.524 ns.

Two placement options were also tried for fewer buffers: taking out the
3,306 buffers of synthesis before placement, and keeping the placer's
trial repairs out of the netlist. Together they gave 63,148 cells at
placement, but 67,076 after routing, because the clock tree stage then
needed more hold cells. Neither was kept.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) runs after fill in every ``make gds``.
It extracts the routed layout, repairs slew, capacitance, setup and
hold at both corners with the flow's margins, legalizes, routes the
touched nets again on incremental global routes and fills again. Its
output is the hand-off database that the GDS and the sign-off run read,
and the rules report reruns on it. Its first run on this layout::

    eco_start: func_slow setup 0.526 tns 0.000 hold 0.281, func_fast setup 3.025 tns 0.000 hold 0.076, ...
    eco: 86 cells added
    eco: 0 cells removed
    eco: 20 cells resized
    eco: 1 cells moved
    eco: 206 nets routed again, 0 violations left
    eco: func_slow setup 0.526 tns 0.000 hold 0.280, func_fast setup 3.017 tns 0.000 hold 0.072, ...
    rules: all three counts are zero

The 86 added cells are hold buffers at five SRAM data inputs, which
extracted wires put under the SRAM inputs' hold margin (0.15 ns with the
clock uncertainty) at the fast corner. No setup end was under the
0.2 ns margin. The incremental global route added 7 jumpers against
antenna faults.

A sign-off run on this layout without the function group (``signoff
run --only logic,layout,decks,timing,project``) passed every check it
ran, DRC and LVS included, with setup +0.644 ns and hold +0.093 ns,
which the run table gives. Its goals failed only for want of the bench
figures, which that run leaves out, and its record check failed because
the figures moved from r02 (cell area 1.053 against 1.108 mm2, setup
slack +0.644 against +0.100 ns). The whole run follows in the record of
the next run.
