r18: the spare cell field
=========================

The spare field of the specification (Floorplan, Spare cells) was built
on the layout of run r17 in six runs of the flow from the placement
stage, each about 4 minutes at 8 threads. The last one, on the sources
of commits fe0b7e6 and 9592ca9, passed every placement check and the
new target checks on the placed and routed layouts, and ``signoff run
--only slack,electrical`` on its routed layout.

What failed and what fixed it
-----------------------------

**Cells on the supply stacks.** The first run packed each group about
its site and locked it. The placement check failed:

.. code-block:: text

   [WARNING DPL-0010] Blocked layers check failed (102).
   place: FAIL illegal placement: DPL-0033

Every flagged pair sat under a TopMetal1 strap, where each rail's stack
to the strap blocks the cells' upper pin layers. Legalizing the spares
with the rest moved some by up to 25 um, because design cells took their
sites first, and the groups' centers then missed the reach by up to
6 um (341 points of the grid beyond 140 um, the worst at 145.8 um). The
site script now packs each group so that no cell covers a stack and
plans with the packed group's center, and the flow places the cells
where the plan puts them. No spare moves after that.

**Too many groups.** A lattice with a greedy fill gave 75 groups with
free sites, 80 once every site had to lie on a row boundary, and 81 once
both rows had to run under the group (beside the SRAMs the rows come in
pieces, and a group placed across a gap failed the placement check and
left its cells off the supply rails). Groups of 13 cells at that count
were over 2% of the cells at the first placement (2.01% of 48,393).
The group lost its second inverter, the SRAM pin fences of the center
band were opened to groups that lie wholly inside, and the script now
drops redundant groups, merges pairs and moves groups: 77 groups of 12
cells.

**Net names.** The four-state simulator warned that each spare tie's net
had the name of its cell, and the warning line after ``SCAN PASS`` failed
the scan check. The tie nets are now ``spare_gN_low0``, ``low1`` and
``high``.

Result
------

.. code-block:: text

   spare_sites: 77 groups (best lattice at offset 245 0 um with 61 on it), farthest point 140.0 um from a group's center, centers at most 4.28 um off their columns
   spares: 77 groups of 12 cells, 924 cells placed and locked, 3 groups in an SRAM pin fence
   PASS spares: 77 groups of 12 cells, 924 cells, 1.80% of 51,212 placed cells
   PASS spare_reach: 20,096 points of a 10 um grid over the standard-cell area within 140 um of a group, farthest (925.1, 1026.3) um at 140.0 um
   PASS spare_keepouts: 924 spare cells clear of 8 SRAM halos, 4 channels, 10 fences and 12 placement blockages
   PASS spare_ties: 1463 spare inputs on ties of their groups, at most 7 loads a tie, gate outputs open
   scan-shift: 77 spare flip-flops in the chains
   census: 77 complete spare groups of 12 cells, 77 stated, 0 incomplete

=============================== ============ ============
Figure                          r17          r18
=============================== ============ ============
Placed cells                    50,110       51,212
Spare cells                     0            924
Placed cells without spares     50,110       50,288
Clock tree cells                1,146        1,189
Hold cells                      1,374        1,383
Repair buffers                  6,372        6,471
Cell area (um2)                 844,369      855,627
Utilization at first placement  51.8%        52.2%
Scan chains                     833 to 834   843 to 844
Setup, sign-off (ns)            +0.346       +0.476
Hold, sign-off (ns)             +0.072       +0.086
Rules report                    0/0/0        0/0/0
=============================== ============ ============

The field cost 178 cells besides its own: 43 more clock tree cells (77
more sinks, and a tree that the builder laid out again), 99 more repair
buffers (the spare flip-flops' scan enables among them) and 9 hold
cells. The worst setup path moved into a lane multiplier (+0.476 ns),
and the slot counter's path of run r17 is not among the three worst. The
full sign-off, the own checks and the views of this layout are run r19.
