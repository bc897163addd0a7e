r07: area recovery for release 1.1
==================================

Release 1.0 had 66,563 placed cells against the requirement's figure of
about 33,000. The specification's area plan (changes A1 to A7, B1 and B2,
reviewed as design review rows AR-1 to AR-12) recovers area at the same
function, and this record gives the measured saving of each change. The
RTL of every change passed the locked testbench (11 runs and the 6-lane
bench), and its placed netlist was proved equivalent to its RTL. Each
line below names the commit that made the change.

Every count comes from ``make place`` at 8 threads in the working tree
of the commit named (cells and slow-corner slack with the flow's
margins) and from ``make size-record`` (cells after synthesis with every
module kept). Synthesis moves units that a change does not touch by up
to about 300 cells between runs, so only the unit that a change names is
credited to it. Routed counts come from ``make gds`` and ``make census``
at 8 threads.

Changes by saving
-----------------

=============================== ========= ===================== ========= =========== =========
Change (commit)                 Estimate  Unit after synthesis  Placed    Placed      Slack
                                placed    before -> after       before    after       (ns)
=============================== ========= ===================== ========= =========== =========
B2 no port buffers (a33a026)    -480      --                    63,989    63,501      +0.544
B1 high effort (f77169a)        -1,800    58,047 -> 56,353      63,501    61,898      +0.807
A4 lane product (f4106fd)       -1,000    14,077 -> 12,296      63,989    61,549      +0.660
A6 second read (e923f0d)        -330      4,508 -> 2,984        61,549    60,679      +0.673
A7 lane operands (120708f)      --        12,296 -> 11,693      59,441    58,220      +0.779
A7 update_seq (b28daa1)         --        2,962 -> 2,095        58,220    56,958      +0.591
A5 one table (2789a5f)          -600      5,404 -> 4,655        56,958    56,222      +0.735
A2 sum tree (a435eb7)           -3,500    14,517 -> 12,103      56,222    53,947      +0.677
A1 reciprocal (72c51e0)         -1,300    4,501 -> 2,270        53,947    51,406      +0.649
A3, A7 crossbar (1918585)       -1,800    7,382 -> 5,292        51,406    49,240      +0.664
A7 registers (cf028ce)          --        3,543 -> 2,029        49,240    47,665      +0.580
A1 multiply operator (ffbfe6a)  --        --                    47,665    48,320      +0.251
A7 steering (09c6e82)           --        4,047 -> 2,944        48,320    46,671      +0.294
=============================== ========= ===================== ========= =========== =========

B2 was taken back in commit cf27162: the sign-off run on the 1.1 freeze
(run r08) failed its electrical check with 197 ports that meet logic
with no buffer between them. The A4 and A6 counts were measured on the 1.0 flow, before B1 and B2 had
landed (the step between them is 61,549 to 59,441 on the new flow). The
A7 steps together had an estimate of -6,800 placed cells and measured
-7,873, with the crossbar's slot select (A3) inside that figure. The register line counts ``reg_file``, ``ahb_bridge`` and
``ahb_slave``. ``ffbfe6a`` writes the reciprocal's shared product with
the multiply operator in place of the Booth rows, because equivalence of
the placed netlist found no answer on it within 30 minutes once the
register banks were gated, and proves it in 11 s now. It costs about
650 placed cells.

At 8 lanes, after synthesis with every module kept:

=============================== ========= ========= ========= =========
Unit                            1.0       1.1       1.0 flops 1.1 flops
=============================== ========= ========= ========= =========
Lanes (``mult_lane``, array)    14,029    11,736    1,120     864
``sum_tree``                    14,475    11,678    1,012     726
``operand_xbar``                7,363     5,285     835       835
``reciprocal``                  4,503     2,586     272       65
``steering``, ``sine_rom``      5,423     3,503     643       577
``update_seq``                  4,469     2,060     1,179     723
``beam_in``                     2,593     2,508     489       489
``reg_file``                    3,105     1,776     694       692
``clean_out``                   868       868       780       780
SRAM wrappers                   752       752       475       475
Bus, synchronizers, top, rest   872       674       412       412
Clock gates                     20        87        0         0
Total                           58,472    43,513    7,911     6,638
=============================== ========= ========= ========= =========

The routed block went from 66,563 to 49,672 placed cells on the frozen
outline (commit 09c6e82, ``make gds`` at 8 threads; 50,531 in the
signed-off layout of run r08, with the port buffers back), with setup +0.396
ns and hold +0.057 ns after the ECO stage, both clocks within their skew
and insertion targets and the rules report at zero.

Back-end cells by cause
-----------------------

``make repair-causes`` sorts a layout's repair buffers by the tree that
they serve and its hold cells by the pin that they delay, and ``make
fanout-floor`` counts the least buffers that the fanout limit of 8 needs
on the synthesized netlist once its buffers are removed:

=================================== ============ ============
Figure                              1.0 (r05)    1.1 (09c6e82)
=================================== ============ ============
Synthesis buffers                   3,306        1,092
Least fanout buffers, data nets     2,674        996
Least fanout buffers, core reset    287          292
Repair buffers, routed              7,971        6,278
  on ``scan_en``                    1,381        1,172
  on the core reset                 359          --
  port buffers                      481          481
Hold cells, routed                  1,185        1,169
  on SRAM ``A_DIN``                 788          751
  on register ``D``                 246          297
  on scan inputs                    55           45
Clock tree buffers and inverters    1,280        1,151
=================================== ============ ============

The largest class of high-fanout nets in release 1.0 was the enables of
the 5,084 flip-flops that hold under an enable: each drove a multiplexer
per bit. The clock gates of A7 take those nets down to one gate enable a
bank, so the data nets need 996 fanout buffers at least, against 2,674.
The other classes:

* ``scan_en`` drives every flip-flop, so its tree follows the flip-flop
  count (7,909 to 6,638). Its 1,172 buffers stand against the 950 of a
  full tree of 8.
* The port buffers (481) were taken out (B2) and put back, because the
  sign-off's electrical check wants a buffer between a port and any
  logic behind it (197 ports meet logic).
* The SRAM data inputs need about 0.6 ns of delay at the slow corner
  beyond the 0.2 ns clock offset. A larger offset of 0.4 ns saved only
  164 hold cells on the 1.0 layout and used the skew budget (review
  AR-2), so it was dropped. Hold repair with delay cells alone (no plain
  buffers) saved 262 hold cells on the 1.1 RTL but added 546 repair
  buffers after routing, and was dropped too.
* A register that copies another one lost its hold multiplexer under
  A7, which removed its minimum delay, so the register-to-register hold
  cells rose from 246 to 297.
* The remaining repair buffers beyond the fanout floor (about 3,800)
  come from the timing-driven placement's buffering of long and late
  nets on a 2.3 mm die. Placement without timing drive (+948 routed
  cells on an intermediate RTL) and without keeping its repairs (+684
  on the 1.0 RTL) were worse. A setup margin of 0.1 ns in place of 0.2
  ns saved 1,034 routed cells on the 1.0 RTL but only 138, with
  delay-cell hold repair, on an intermediate RTL, so the margin stays.

What limits the count
---------------------

The routed block has 49,672 placed cells, 51% above the requirement's
figure of about 33,000, and ``placed_cells`` stays in the pending file.
The specification's area plan gives, unit by unit, what the function
needs at 137.5 MHz in this library. After synthesis the lanes (11,736),
the reciprocal, steering and table (6,089) and the sample path (3,376)
came out below the plan's placed floors, the sum tree and crossbar
(16,963) 2,163 above theirs, since the changes below were left out, and
the back end (8,598 routed cells of repair, hold and clock tree) 698
above its floor of 7,900.

Not done, with their measured or estimated gain:

* Clock gates on the sum tree's T, quotient and filter registers, on the
  reciprocal's stages and on the sweep address. The sum tree's gates
  saved 349 cells in a trial and gave no answer in equivalence within 10
  minutes. The reciprocal's (201 cells) need its sweep bench to build
  with the clock gate, and the formal proofs of 1.0's mutants read these
  registers on a single clock.
* Issuing ``alpha`` on three lanes at offset 10 in place of six at 11, at
  8 lanes, which cut the sum tree's alpha unit from six inputs to three
  (-513 cells in a trial, bench passed); it changes the lane tables.

What was checked and what was not
---------------------------------

* Every change passed the locked testbench, the 6-lane bench and
  equivalence of its placed netlist at 8 lanes. Equivalence was not run
  at 6 or 7 lanes. The 7-lane build was simulated only outside the
  repository, on cases that the model generated.
* Changes that restructure arithmetic (A4, A5, A1) were compared with
  the 1.0 units on random inputs outside the repository. The sweep of the
  reciprocal over every mantissa and k is in the repository and in CI.
* ``signoff run --only lock,design,bench,coverage,mutants`` passed on the
  RTL after each helper's change and on 09c6e82's predecessor; its new
  survivor (a bit of the lambda constant stuck at 0) is killed by the
  extra bench ``rfi_slice_alpha_tb`` (commit e30a89d).
