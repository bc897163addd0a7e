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
