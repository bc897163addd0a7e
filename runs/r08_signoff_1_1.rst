r08: sign-off of release 1.1
============================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` was run
on a clean checkout of commit c2bbf31, the RTL of the area plan (run
r07), beside the locked limits and the locked testbench. It rebuilt the
layout from the RTL to GDS, ECO stage included, ran the whole sign-off,
the own checks and the views, and took 33 minutes. The sign-off run gave
SIGNOFF PASS in both modes at the slow, typical and fast corners, lock
and the die-area goal included, and every own check passed. Its figures
are in ``runs/signoff.csv`` (commit e31f560).

Two earlier runs on the 1.1 freeze failed and led to the fixes before
it. On commit dffec54, without the blanket port buffers, the electrical
check failed with 197 ports that meet logic with no buffer between them,
so the port buffers came back (cf27162). On cf27162 the electrical check
failed on ``rst_n``, whose buffer setup repair had taken out, and the
slow-corner setup of the gating check of lane pair 2 missed by 0.235 ns,
because its enable took the issue decode. The input buffers are now kept
through repair (28d8cf0), and the pair gates take their enable from the
registered issue flags (6261c0e).

Sign-off report, excerpt::

    PASS  slack        42 of 42 items passed, 219 s
    PASS  rtl          7 of 7 items passed, 668 s
        note: not a full proof: 487 of 22418 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1058 s
        note: survivor 6 (all): rtl/beam_in.v:107: u_beam_in.recent[3].live is never reset
    PASS  drc          3 of 3 items passed, 1727 s
    SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, excerpt::

    rules: all three counts are zero
    clock: clk sinks 6549 insertion_ns 1.725 skew_ns 0.371
    clock: hclk sinks 98 insertion_ns 0.564 skew_ns 0.093
    current: VDD Metal1 worst 0.384 mA/um limit 1 (38.4%)
    SCAN PASS
    XCHECK PASS

=================================== ============ ============ ============
Figure                              r05 (1.0)    r08 (1.1)    Target
=================================== ============ ============ ============
Cells after synthesis (flat)        58,047       42,451       --
Placed cells (census)               66,563       50,531       about 33,000
  logic                             47,175       34,064       --
  flip-flops                        7,909        6,638        --
  tie cells                         1,022        861          --
  clock tree                        1,280        1,166        --
  hold cells                        1,185        1,286        --
  repair buffers                    7,971        6,428        --
  lockup latches and clock gates    21           88           --
Cell area (um2)                     1,053,248    844,289      --
Utilization at first placement      50.9%        44.9%        52%
Setup slack, worst (ns)             +0.644       +0.615       >= 0
Hold slack, worst (ns)              +0.093       +0.069       >= 0
Clock skew, clk, all sinks (ns)     0.351        0.371        <= 0.6
Insertion delay, clk (ns)           1.601        1.725        <= 2.7
Static IR drop (worst rail)         0.35%        0.46%        <= 3%
Grid current density, worst         41%          38%          <= 100%
Power at the workload (mW)          87.2         59.4         --
=================================== ============ ============ ============

The worst setup path at the slow corner runs through the sum tree's
``pi`` merge into the crossbar's ``pi`` copy, and the worst hold is at
the fast corner. The placed count stays above the requirement's figure
(``placed_cells`` in ``signoff/pending``), and the start utilization is
45% on the outline frozen at 52% for release 1.0 (``start_utilization``).
DRC ran with the kit's extra rules and without density, since the block
has no fill. The SRAMs are black boxes in DRC and LVS.
