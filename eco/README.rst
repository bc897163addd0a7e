ECO patches
===========

This folder holds the RTL and test patches of a functional ECO. Make
applies them to a copy of the sources in ``build/``, so the base sources
in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay those of the
routed database that the ECO edits (the specification, ECOs).

At release 1.5 the folder holds the metal-only ECO that adds
``CONTROL[9]`` ``FREEZE_ALL`` to the routed release 1.4:

==================================== ==========================================================
File                                 Contents
==================================== ==========================================================
``rtl.patch``                        The register in ``reg_file``, its read-back in ``CONTROL``
                                     and its term in the freeze bit of ``beam_in``
``test.patch``                       The model, the case generator, the bench (``FIGURE
                                     freeze_all_held``), the run list and the cases' README
``tests/cases/freeze_all.hex``       The ``freeze_all`` case, written by the patched generator
==================================== ==========================================================

``make eco2-src`` makes the patched copy in ``build/eco2/src``, ``make
eco2-bench`` runs its bench, ``make eco2-cases`` holds every case to
what the patched generator writes, and ``make eco2-mutants`` runs the
hand-written mutants of the ECO's lines in
``tests/cases/mutants/eco2_*.patch`` against the patched bench. The
layout change is the stage ``flow/eco2.tcl`` on the routed base
database (``make eco2-gds``), and ``signoff/rfi_slice_eco2.toml`` signs
it off. The base design builds as before, so ``make signoff`` signs off
both.

The ECO of release 1.3, which added the ``FLOORED`` counter by patches
on release 1.2, was taken into the base sources at release 1.4. Release
1.3 still builds from commit d3871b0 and release 1.4 from commit
476484b: check out the commit and run ``make signoff`` there. The steps
that a later ECO reuses on a routed database are the procs of
``flow/eco_steps.tcl``, which ``make eco-steps-check`` loads in CI.
