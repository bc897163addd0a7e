r01: first synthesis and placement
==================================

The full RTL at 8 lanes (commit a510428) was taken through synthesis,
floorplan, scan swap, power grid and placement with ``make place`` at 8
threads. The run took under a minute. Every check of the placement stage
passed: no unconstrained endpoint, no constraint that matches nothing,
legal macros and connected supplies.

Size
----

The cell count is far above the plan, so the count decides the next
step before ``LANES`` is set (design review case DR-9).

============================== ========== ===========
Figure                         Planned    r01
============================== ========== ===========
Cells after synthesis          --         67,178
Cells after synthesis, no      --         63,383
buffers
Flip-flops                     --         8,231
Cells placed (scan, buffers)   33,000     79,839
Standard-cell area (um2)       610,000    1,163,299
Die (um)                       2,050 x    2,330 x
                               1,370      1,554
Utilization at placement       52%        54.0%
============================== ========== ===========

A synthesis that keeps the hierarchy gave the share of each unit (8 lanes,
the same RTL less a late edit of the sum tree):

==================== ======= ======================================
Unit                 Cells   Plan
==================== ======= ======================================
``sum_tree``         27,128  6,500 with the crossbar
``operand_xbar``     7,234
8 x ``mult_lane``    14,280  14,000
``reciprocal``       4,553   7,000 with steering and the interfaces
``steering``         5,572
``beam_in``          2,684
``clean_out``        868
``update_seq``       4,784   5,500 with the register file
``reg_file``         3,704
==================== ======= ======================================

The lanes are on plan. The sum tree holds twelve parallel lane
accumulators, two series-division units and six gain finishers, although
the products of one result arrive over known cycles and the write-back
has five cycles of slack against its 36-cycle bound. It is being
restructured to share that logic over the cycles. The periphery is twice
its share, mostly in the 512 mask bits, the 256 gap flags, the 384
coefficient bits and two sine tables.

Later cells
-----------

The count at placement already holds the scan flops, the ``scan_en``
tree and the placement buffers. Still to come are the clock trees
(about 1,200 buffers for 8,200 sinks at fanout 8), the hold delay cells
on the SRAM inputs (1,100 to 2,200) and timing repair.

Timing
------

Setup at placement is -0.510 ns (TNS -3.277 ns). The worst paths run
from the pin registers of the north-west SRAM ``u_pmat2`` to the lanes'
operand registers in the center band, a distance of about 700 um in one
cycle behind the crossbar. A second register stage for SRAM read data
near the datapath is the fix that follows.
