ECO patches
===========

This folder holds the functional ECOs on the routed release 1.2. The
frozen design's sources in ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` stay as they are, and each ECO's changes are applied to
a copy in ``build/`` by make. The specification describes the ECO stage
(Functional ECO of release 1.3).

======================================= =========================================================
File                                    Contents
======================================= =========================================================
``rtl.patch``                           RTL of the ``FLOORED`` counter at 0x040 (release 1.3)
``test.patch``                          Testbench, model, case generator and the regenerated
                                        ``registers`` case, with the new ``floor`` run
``tests/cases/floor.hex``               The ``floor`` case
``tests/cases/locked_registers.expect`` The one mismatch that the locked ``registers`` case
                                        gives on the patched design (``make
                                        eco1-locked-registers``)
``tests/cases/mutants/``                Mutants of the patched RTL for ``make eco1-proofs``:
                                        one of the ``FLOORED`` counter for its property
                                        (``formal/floored_count``), and one of the floor
                                        that is proved equivalent, with its self-test
                                        (``formal/sum_tree_floor``)
======================================= =========================================================

``floor.hex`` and the ``registers.hex`` of ``test.patch`` are generated.
To write them again, run the patched generator in the patched copy::

    make eco1-src
    cd build/eco1/src
    python3 model/gen_cases.py floor registers

then copy ``tests/cases/floor.hex`` here and remake ``test.patch`` from
the copy. ``make eco1-cases`` checks that both files are what the patched
generator writes.
