r37: release runs of 1.8
========================

The release bars were run on commit 4a67ba2, which holds run r36's
record, under all three configurations side by side, four jobs each, on
the layouts that run r36 built from commit 289e87f (between the two
commits only the record, the pending list, the layout picture and
documents changed):

.. code-block:: text

   signoff run signoff/rfi_slice.toml --release -j 4 -D flow_build=<r36>/flow
   signoff run signoff/rfi_slice_150.toml --release -j 4 -D flow_build=<r36>/flow
   signoff run signoff/rfi_slice_sram512.toml --release -j 4 -D flow_build=<r36>/flow_sram512

.. code-block:: text

   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfi_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rfi_slice_sram512 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Both grades of the base pass the release bars with every figure of the
record (23 of 23 each), power 58.01 and 63.26 mW, and 28 of 30 mutants
and 20 of 20 in control logic caught. The derivative passes 26 checks,
its record (23 of 23) and power (57.74 mW) among them, and fails the
four that the locked ``+test=init`` run decides. A release accepts no
open row, so the rows of ``signoff/pending`` that stand for them count
as failures here:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=init: BENCH FAIL, after: MISMATCH at clk cycle 188259: AHB read at 0x034: 00000007, expected 00000006
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=init: fails from seed1, seed2, seed3, ones
           fail final/test=init: fails from seed1, seed2, seed3, ones

Coverage and mutants cannot start, since the init run does not pass
without a mutant. The derivative is therefore not released as signed
off. Its layout, views and figures are those of run r36.
