r09: release run of release 1.1
===============================

``signoff run signoff/rfi_slice.toml --release -j 8`` was run on commit
e31f560, which adds only the figures of run r08 to c2bbf31, on the
layout that r08 built. It gave SIGNOFF PASS with 30 checks, the record
check among them (21 of 21 figures equal to ``runs/signoff.csv``), in
11 minutes. The release bars judge the mutants with the locked bench
alone; the default draw was caught at 29 of 30 overall and 20 of 20 in
control, as in r08::

    PASS  drc          3 of 3 items passed, 536 s
    PASS  mutants      2 of 2 items passed, 555 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules, which r08 ran.
