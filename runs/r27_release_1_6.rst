r27: release run of 1.6
=======================

``make gds`` and then ``signoff run signoff/rfi_slice.toml --release``
on a clean checkout of commit 8de2e79, which is release 1.6. The commits
after dbb0e20 change documents, records, the report of hold cells at
output ports and two self-tests in CI, and none of them changes the
layout flow, so the routed layout is the one of run r26.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1144 s
           note: survivor 6 (all): rtl/beam_in.v:108: u_beam_in.recent[3].live is never reset
           note: survivor 8 (all): rtl/reciprocal.v:68: bit 13 of '29'd1 << (5'd28 - {1'b0, cfg_k})' stuck at 0 ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the record equals run r26's: 58.111 mW, setup +0.2452
ns, hold +0.1119 ns, 850,643 um2 of cells and 4,069,602 um of wire. With
the locked bench alone the mutants score 28 of 30 and the control
mutants 20 of 20. The two survivors are those of releases 1.4 and 1.5:
``recent[3].live`` is proved equivalent (``make proofs``), and the bit
of lambda is caught by the alpha bench (doc/verification.rst).

The own checks and the views were not run again in this run. They ran
in run r26 on the same layout.
