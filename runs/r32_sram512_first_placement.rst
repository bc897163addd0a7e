r32: first placement of the derivative, which fixes its outline
===============================================================

This run placed and globally routed the derivative on four 512x64 SRAMs
for the first time on the outline that it fixes. It ran on a clean
checkout of commit 45ae269 with four threads:

.. code-block:: text

   make grt BLOCK=rfi_slice_sram512 THREADS=4
   make check-targets BLOCK=rfi_slice_sram512
   python3 scripts/outline.py --cells 812902 --macros 600409.6

The same commands on the plan's outline of 356 rows (the specification's
estimate from release 1.7's cells) gave 51.7% at the first placement. The
outline script, applied to the measured cells, gives one row less, and
the outline below is the one that the flow settings and the target check
hold from this run on.

Outline
-------

.. code-block:: text

   outline: cells at first placement 812,902 um2
   outline: SRAMs 600,410 um2
   outline: core height, 355 rows of 3.78 um, 1,341.90 um
   outline: core width, 4222 tracks of 0.48 um, 2,026.56 um
   outline: core area 2,719,441 um2 (52.0% at these cells)
   outline: margins west, east, south, north 10.08, 10.23, 11.34, 11.34 um
   outline: die 2,046.87 x 1,364.58 um, 2,793,118 um2

The die area lies within the goal of 2,720,000 to 2,860,000 um2. The same
script reproduces the base's table of the Outline section from run r08's
cells.

Placement and global route
--------------------------

.. code-block:: text

   place: cells 47840, cell_area_um2 812902, utilization_pct 52.0, wns_ns -0.052, tns_ns -8.644
   grt: func_slow setup 0.239 tns 0.000 hold 0.205, func_fast setup 3.052 tns 0.000 hold 0.049,
        shift_slow setup 1.373 tns 0.000 hold 0.205, shift_fast setup 4.839 tns 0.000 hold 0.049
   PASS utilization: 52.0% of a 2.719 mm2 core (cells 812902 um2, macros 600410 um2, 0 unplaced)
   PASS spares: 79 groups of 12 cells, 948 cells, 1.98% of 47,840 placed cells
   13 passed, 0 open, 0 failed, 0 skipped

At placement, with ideal clocks, the worst paths are the SRAM reads into
their pin registers (``u_wgt``, ``u_pmat0`` and ``u_hist`` to their
``rdata`` bits, -0.05 ns), as the read-path budget foresees. After the
clock tree, whose step delays each SRAM's pin registers 0.451 to 0.507
ns behind its clock pin, the worst path at global route is still a read
(``u_pmat0.u_macro`` to ``u_pmat0.rdata[35]``, +0.24 ns). The next are
the reciprocal's output into lane 5 (+0.31 ns) and the steering phase
(+0.34 ns). The matrix pin registers reach the lanes, the path that the
products of cycle 4 take straight from the pins (design review D8-4),
with +0.61 ns. The south SRAMs' reads and every other group keep more.

Global route found 69 tracks of overflow on its first routes and none
at the end (the base had 5,908 on its first routes), 19.6% of the
routing resources in use, 22.7% on Metal5, and 4.69 m of wire. The
logic fills the middle of the center band around the lanes, with the
steering and history logic toward the west SRAM and the filter and
cleaned output toward the east, and the read registers in their strips
along the pin edges.

Decisions
---------

* The outline of 2,046.87 x 1,364.58 um is fixed from this run.
* The clock step's lag of 0.45 ns gives the read paths +0.24 ns at
  global route, but the clock estimate there gives a skew of 0.672 ns
  against 0.6 ns (0.581 ns at a lag of 0.35 ns). The lag is settled on
  the routed layout (run r33).
* The matrix pin registers' path to the lanes keeps +0.61 ns, so the
  memory map stays as planned.

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks cannot run under the
derivative's configuration, because the locked init run fails there by
the sweep's length (``signoff/pending``). The same RTL was run through
them on the derivative's benches without that run alone (the check that
``make signoff-sram512-without-init`` makes):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     5 of 5 items passed
           lines 100 % (at least 90), 882 of 882 covered; branches 100 %, 348 of 348 covered
   PASS  mutants      2 of 2 items passed
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught
           survivor 6 (all): rtl/beam_in.v:108: u_beam_in.recent[3].live is never reset
           survivor 11 (all): rtl/sram_512x64.v:52: u_wgt.we stuck at 0 in '~we', in the logic of u_wgt.read_pending
           survivor 107 (control): rtl/update_seq.v:574: u_update_seq.w_update stuck at 1

The verification description gives why the two new survivors change no
output. Not run: the clock tree's own report after routing, the routed stages,
equivalence, sign-off.
