r31: release run of 1.7
=======================

``signoff run --release`` under both configurations on commit 1b887ca,
which is release 1.7, in a clean checkout. Its flow build folder was a
copy of run r30's. ``make gds`` there ran the layout stages from
placement on again, because the checkout's scripts were newer than the
copied spare sites, and gave a final DEF byte-identical to r30's. ``make
views`` then built the views with a set of constraints for each grade,
and ``make views-compare`` held them to release 1.6's:

.. code-block:: text

   views: 150 MHz grade, func slow constraints pass, 5 bounds at the core period 6.6660 ns, 939 port slacks within 0.088 ns below the signed-off ones
   views: 137.5 MHz grade, func slow constraints pass, 5 bounds at the core period 7.2720 ns, 939 port slacks within 0.088 ns below the signed-off ones
   views-compare: rfi_slice_pins.csv equals release 1.6's
   views-compare: rfi_slice.lef without its antenna properties equals release 1.6's
   views-compare: rfi_slice.lef differs from release 1.6's, as the change makes it

The release runs, one after the other at 4 jobs, took 20 and 27 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1208 s
           note: survivor 6 (all): rtl/beam_in.v:108: u_beam_in.recent[3].live is never reset
           note: survivor 8 (all): rtl/reciprocal.v:68: bit 13 of '29'd1 << (5'd28 - {1'b0, cfg_k})' stuck at 0 ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rfi_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the locked bench alone the mutant check catches 28 of 30 over all
modules and 20 of 20 in control logic under each configuration, as in
releases 1.4 to 1.6. Of the two survivors, ``recent[3].live`` is proved
equivalent (``formal/beam_in_reset``) and the lambda bit is caught by
the alpha bench. Every figure of both records equals run r30's.

The antenna properties of 439 of the abstract's 493 signal pins differ
from release 1.6's. The largest area ratio is 123.3 (``beam_chan[0]``)
and the largest partial metal area 99.0 um2 (``clk``), which the
integration notes give to the chip.

Not run here: the own checks, which run r30 ran on the same layout.
