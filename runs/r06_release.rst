r06: release run of release 1.0
===============================

``signoff run signoff/rfi_slice.toml -j 8 --release`` was run on commit
6c24d45, the commit of release 1.0, which differs from the clean
checkout of run r05 (commit 23ec1ba) only by the figures recorded in
``runs/signoff.csv``. It read the layout that r05 had built from that
checkout, since no input of the layout changed. The first release run,
on 23ec1ba itself, failed only its record check, because the committed
figures were still those of r02.

Release bars apply every check, allow no open item, and leave the kit's
extra DRC rules out for a block of over 10,000 cells. Run r05 ran those
extra rules and passed them.

Sign-off report, excerpt::

    PASS  bench        15 of 15 items passed, 17 s
    PASS  coverage     5 of 5 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 428 s
    PASS  drc          3 of 3 items passed, 468 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of r05: setup +0.644 ns, hold +0.093 ns, cell
area 1,053,248 um2, power 87.2 mW, IR drop 0.35%. The pending file holds
one row of the project's own (``placed_cells``), which the release bars
do not judge.
