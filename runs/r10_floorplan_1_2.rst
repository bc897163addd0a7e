r10: floorplan study for release 1.2
====================================

The outline fixed again at the 1.1 RTL freeze (commit edef4b7, die
2,143.26 x 1,428.84 um) is 13% smaller than the one of releases 1.0 and
1.1. This record gives the analysis of the 1.1 layout that the new
floorplan starts from, and the candidates placed and globally routed on
the new outline. Every run used the synthesized netlist of the 1.1 RTL.

Where the 1.1 layout puts its units
-----------------------------------

``make unit-map`` on the first placement of run r08 (the 1.1 outline):

=========================== ========== ======= ==================================
Region                      Free area  Filled  Main groups (cells)
=========================== ========== ======= ==================================
North channel, spine        71,248     56%     reciprocal 1,378, sum tree 1,317
Rows 1 and 2, spine         169,256    33%     sum tree 1,924, reciprocal 1,212
Center band, west           656,516    28%     lanes 4,329, sum tree 1,763
Center band, spine          596,260    47%     lanes 8,562, sum tree 3,688
Center band, east           656,516    16%     lanes 3,280, update control 566
Rows 3 and 4, spine         169,256    48%     beam input 1,609, registers 1,333
South channel, spine        71,248     48%     beam input 798, registers 527
Channels beside the SRAMs   313,792    3-11%   SRAM read registers, ties
=========================== ========== ======= ==================================

Areas are in um2. The spine between the SRAM columns was full, and the
east part of the center band stood at 16%. The lanes, crossbar and sum
tree read and write all eight SRAMs, whose data pins are spread along
their whole edges, so they settle at the middle. The beam input sits at
the south end of the spine with the register file, whose 512 mask bits
its contract check reads, and not at its west pins. The beamlet hop
crosses the center band on Metal3 and Metal5 and never the SRAMs.

Candidates on the new outline
-----------------------------

=============================== ========== ========== ========== ========== ==========
Figure                          100 um     56 um      48 um      Two bands  64 um,
                                                                            chosen
=============================== ========== ========== ========== ========== ==========
Commit                          edef4b7    5bbb216    (1)        (2)        69aca45
Utilization at first placement  51.7%      51.7%      51.7%      51.8%      51.8%
Setup at placement (ns)         +0.599     +0.573     +0.544     +0.604     +0.512
Wirelength at global route (m)  4.99       5.03       4.97       4.96       4.96
Overflow                        0          0          0          0          0
Die above 100% of capacity      0.5%       0.2%       0.2%       0.4%       0.3%
Tightest place (SRAM corner)    pmat1      wgt0       wgt0       pmat0      wgt0
Setup at global route (ns)      +0.549     +0.528     +0.572     +0.460     +0.468
Hold cells at global route      1,309      1,190      1,146      1,206      1,124
Placed cells at global route    50,332     50,157     49,967     50,672     50,240
Setup after the ECO stage (ns)  --         +0.509     +0.585     --         +0.339
=============================== ========== ========== ========== ========== ==========

(1) edef4b7 with ``macro_channel`` 48.0 in the flow settings. (2)
edef4b7 with rows 2 and 3 turned back to back (MX over R0), each pair of
rows facing a band of its own, beam and cleaned-output pins in the south
band and beamlet pins in the north band. The 48 um and two-band runs
used 4 threads, the 64 um run 6, the others 8.

The differences lie within the spread of the placer. In every candidate
the worst path is the steering phase adder (``phi`` to ``phi[31]``,
launched late through the gated clock of its bank) or the product stage
of a lane, which no floorplan shortens. The 0.17 ns between the 56 and
64 um runs after the ECO stage is that adder's launch clock. The
two-band floorplan gained nothing measurable and would have moved the
west and east pins and turned four SRAMs for chip integration, so it
was dropped. The 100 um channels stood nearly empty (3% to 11% of their
area) and had the tightest place at an SRAM corner of the spine.

Channel height
--------------

The 48 um channel was routed to the end (``make gds``, 0 violations).
A count of the routed wires crossing the mouth of the north channel on
the west side gave 75 wires on Metal3 and 59 on Metal5 in 48 um, and 16
of 19 Metal3 tracks in its busiest 8 um. Each SRAM of an outer row has
139 signal nets (64 read data, 64 write data, 8 address, 3 enables),
which all leave through the mouth. At 60% of the 4.3 horizontal tracks
per micron of Metal3 and Metal5 they need 54 um, and the 56 um channel
was routed to the end as well, with 137 wires across the same mouth.
The review of the floorplan (design review FR-2) then showed that a
TopMetal1 strap crossing the channel takes one Metal3 and three Metal5
tracks at each rail of its net, which leaves 3.8 tracks per micron at
a strap column, so the channel was sized again to 62 um and set to 64
um. All three heights routed without violation.

The chosen floorplan fills the center band across its width (see the
specification's region table), since it has 13% less core for the same
cells. No further fence or guide was set, since no port path or path
between units limits the setup slack.

Hold cells and the scan enable tree
-----------------------------------

``make repair-causes`` on the routed layout of the 56 um floorplan
(``make gds`` at 5bbb216) against run r08:

============================== ======= =======
Cells                          r08     56 um
============================== ======= =======
Hold cells on SRAM ``A_DIN``   751     741
Hold cells, all                1,286   1,379
Repair buffers on ``scan_en``  1,172   1,169
============================== ======= =======

The floorplan changes neither much. The hold cells on ``A_DIN`` make up
the SRAM's hold window of 1.05 ns at the slow corner less the 0.2 ns
early clock, which no placement of the write-data registers near the
pins can give. The ``scan_en`` tree is set by 6,638 scan flip-flops and
the library's fanout limit of 8 (at least 830 leaf buffers). The
shorter wires of the smaller core add 93 hold cells on register paths.

Not done
--------

The 100 um and two-band floorplans were not detail-routed. The hold and
``scan_en`` counts of the chosen 64 um floorplan are in runs r11 and
r12.
