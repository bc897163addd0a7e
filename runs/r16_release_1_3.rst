r16: release runs of release 1.3
================================

``signoff run --release -j 8`` ran on both configurations side by side
on commit d3871b0, in the checkout that ``make signoff`` of run r15 had
built (the commits between ef7a21b and d3871b0 change documents,
records and the picture only). Each took 11 minutes and gave SIGNOFF
PASS, the record check among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 219 s
   PASS  drc          3 of 3 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 601 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rfi_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both runs equals the record of run r15. At a release the
mutants are judged with the design's own bench alone: 28 of 30 over all
modules and 20 of 20 in control logic, for the ECO's patched RTL and
bench as for release 1.2. The survivors are the same two: the beam
input's ``recent[3].live`` never reset, which a proof shows equivalent,
and bit 13 of the lambda constant in ``reciprocal``, which only the
alpha bench catches and which an extra bench does not count for at a
release.
