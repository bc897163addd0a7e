r21: release run of release 1.4
===============================

``signoff run signoff/rfi_slice.toml --release -j 8`` on commit
476484b, which is release 1.4, in the checkout and build of run r20,
13 minutes. The design files of 476484b are those of be8b8d6; the
commit adds the record of run r20.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 785 s
   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the record of run r20. At a release the mutants are
judged with the locked bench alone: 28 of 30 over all modules and 20 of
20 in control logic. The two survivors are those of releases 1.2 and
1.3: ``u_beam_in.recent[3].live`` never reset, which is proved
equivalent (``make proofs``), and bit 13 of the reciprocal's
``lambda_c`` stuck at 0, which only the alpha bench catches.
