r43: release runs of 1.10
=========================

Commit 3e1bd26 is release 1.10. Its recorded figures are run r42's. The
release runs used r42's layouts, four jobs each, side by side:

.. code-block:: text

   signoff run signoff/rfi_slice.toml --release -j 4 -D flow_build=build/flow --out build/signoff/rfi_slice_release
   signoff run signoff/rfi_slice_150.toml --release -j 4 -D flow_build=build/flow --out build/signoff/rfi_slice_150_release
   signoff run signoff/rfi_slice_sram512.toml --release -j 4 -D flow_build=build/flow_sram512 --out build/signoff/rfi_slice_sram512_release

.. code-block:: text

   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfi_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfi_slice_sram512: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each configuration met every figure of its record (23 of 23). The
mutant draws at the release bars, with the locked bench alone, left the
survivors that ``doc/verification.rst`` lists: ``recent[3].live`` never
reset and bit 13 of the lambda constant in the base, and in the
derivative the reciprocal's, three in the gap banks that the case
``sram512`` catches, and ``w_update`` stuck at 1.

=================================== ==================== ====================
Figure                              r41 (1.9)            This run (1.10)
=================================== ==================== ====================
Base, both grades                   PASS, 30 checks      PASS, 30 checks
Derivative                          PASS, 30 checks      PASS, 30 checks
Record, each configuration          23 of 23             23 of 23
Trunk wire on Metal1 to Metal3      not judged on 22     0 on every judged
                                    nets                 net
=================================== ==================== ====================

A clean checkout of commit 0b66d6a, which changes only documents and
records after 3e1bd26, rebuilt both layouts from synthesis at four
threads each (``make gds`` and ``make gds BLOCK=rfi_slice_sram512``).
Both final DEFs came out byte for byte those of run r42:

.. code-block:: text

   855f46d8a5c3320b2005f72765d7c05f574247867d917430a1abaee83e44ef30  build/flow/final.def
   79524b3829e04369bd8721c6e8e6a3a8d285c071223926ce9af049b9b18f1dca  build/flow_sram512/final.def

CI (``.ci/run`` with an empty HOME) passed on commit 0b66d6a in 1,018
s while the rebuild shared the machine, the base's lane in 846 s. Not
run here: a new layout, since the release runs judge run r42's.
