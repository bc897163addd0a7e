r41: release runs of 1.9
========================

Commit 09ebb38 is release 1.9. Its recorded figures are run r40's. The
release runs used r40's layouts, four jobs each, side by side:

.. code-block:: text

   signoff run signoff/rfi_slice.toml --release -j 4 -D flow_build=<r40>/flow --out build/signoff/rfi_slice_release
   signoff run signoff/rfi_slice_150.toml --release -j 4 -D flow_build=<r40>/flow --out build/signoff/rfi_slice_150_release
   signoff run signoff/rfi_slice_sram512.toml --release -j 4 -D flow_build=<r40>/flow_sram512 --out build/signoff/rfi_slice_sram512_release

.. code-block:: text

   SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfi_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfi_slice_sram512: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each configuration met every figure of its record (23 of 23). It is the
first release at which the derivative passes, against SIGNOFF FAIL on
the locked ``init`` run in run r37.

At the release bars the mutants are played with the locked bench alone.
The derivative's draw left survivors that its own case ``sram512``
catches and the locked bench cannot, since no locked run refuses a
filled channel in every bank of gap flags:

.. code-block:: text

   survivor 6 (all): rtl/beam_in.v:169: u_beam_in.port_chan[5] stuck at 0 in 'port_chan[7:3] == BANK'
   survivor 95 (control): rtl/beam_in.v:173: u_beam_in.grant stuck at 0 in 'gap_set | grant'
   survivor 106 (control): rtl/beam_in.v:169: u_beam_in.gap_bank[22].bank_hit inverted
   survivor 109 (control): rtl/update_seq.v:577: u_update_seq.w_update stuck at 1

with the base's reciprocal survivor (bit 13 of the lambda constant) in
all three. These are the survivors that doc/verification.rst lists, and
the check passed at its bars.

=================================== ==================== ====================
Figure                              r37 (1.8)            This run (1.9)
=================================== ==================== ====================
Base, both grades                   PASS, 30 checks      PASS, 30 checks
Derivative                          FAIL (bench,         PASS, 30 checks
                                    coverage, mutants,
                                    gatesim)
Derivative record                   23 of 23             23 of 23
=================================== ==================== ====================

CI (``.ci/run`` with an empty HOME) passed on commit 1645459, whose
code is release 1.9's, in 1,213 s while these runs shared the machine:
the base's lane in 1,014 s and the derivative's, now with coverage and
mutants, in 1,206 s. Not run here: a new layout, since the release runs
judge run r40's.
