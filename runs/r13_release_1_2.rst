r13: release run of release 1.2
===============================

``signoff run signoff/rfi_slice.toml --release -j 8`` ran on commit
856407f, in the checkout that ``make signoff`` of run r12 had built
(the commits between d5fa9e9 and 856407f change documents, records and
a picture target only). It took 13 minutes and gave SIGNOFF PASS with
30 checks, the record check among them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 188 s
   PASS  drc          3 of 3 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lay within 2% of the record of run r12. At a release the
mutants are judged with the locked bench alone: 28 of 30 over all
modules (one more proved equivalent, ``u_beam_in.recent[3].live`` never
reset) and 20 of 20 in control logic. The other survivor is the bit of
the lambda constant in ``reciprocal`` that the alpha bench catches,
which an extra bench does not count for at a release.

The landing checks (``.ci/run`` with an empty home folder, clean
checkout of 856407f) passed in 481 s, with the equivalence in two steps.
