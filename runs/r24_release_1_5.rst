r24: release runs of 1.5
========================

``signoff run --release`` for both configurations on commit 1c53d18,
which is release 1.5, in the checkout of run r23 with its built layouts,
two runs side by side at ``-j 4``, 35 minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       23 of 23 items passed
   SIGNOFF PASS rfi_slice_eco2: 31 passed; not applicable: rebuilt, levels, faults

Every figure lies on its record. The release mutants with the locked
bench alone give 28 of 30 for both, with the survivors of release 1.4:
``u_beam_in.recent[3].live`` never reset, which ``make proofs`` proves
equivalent, and bit 13 of the ``lambda`` term of ``reciprocal``, which
only the alpha bench kills. Control mutants give 20 of 20.
