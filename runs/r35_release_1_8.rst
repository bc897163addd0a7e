r35: release runs of 1.8
========================

The release bars were run on commit 6c966d8, which holds run r34's
record, under all three configurations side by side, four jobs each, on
the layouts that run r34 built from commit 8766739 (between the two commits the
flow's files changed only by the name of the README's picture):

.. code-block:: text

   signoff run signoff/rfi_slice.toml --release -j 4 -D flow_build=<r34>/flow
   signoff run signoff/rfi_slice_150.toml --release -j 4 -D flow_build=<r34>/flow
   signoff run signoff/rfi_slice_sram512.toml --release -j 4 -D flow_build=<r34>/flow_sram512

.. code-block:: text

   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfi_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rfi_slice_sram512 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Both grades of the base pass the release bars with every figure of the
record (23 of 23 each), and 28 of 30 mutants and 20 of 20 in control
logic are caught. The derivative passes 26
checks, its record among them (23 of 23), and fails the four that the
locked ``+test=init`` run decides. A release accepts no open row, so the
rows of ``signoff/pending`` that stand for them under run r34 count as
failures here:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=init: BENCH FAIL, after: MISMATCH at clk cycle 188259: AHB read at 0x034: 00000007, expected 00000006
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=init: fails from seed1, seed2, seed3, ones
           fail final/test=init: fails from seed1, seed2, seed3, ones

The derivative is therefore not released as signed off. Its layout,
views and figures are those of run r34. CI (``.ci/run`` with an empty
HOME) passed on commit 6b75568 in 931 s while these runs shared the
machine.
