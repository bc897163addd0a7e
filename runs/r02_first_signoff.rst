r02: first full pass to GDS and sign-off
========================================

``make signoff SIGNOFF_RECORD=--record`` was run on a clean checkout of
commit 754b99d at 8 threads and ``signoff -j 4``. It rebuilt the layout
from the RTL to GDS in about 3 minutes, ran the whole sign-off in 49
minutes and then the own checks. The sign-off run gave SIGNOFF PASS in
both modes at the slow, typical and fast corners, and every own check
passed. The checkout stood apart from the locked limits there, so lock
was not applicable in that run. It was run again from the project's own
checkout and passed.

Between r01 and this run the sum tree was restructured (58,220 cells
after synthesis against 67,178), the P operands got a second register
beside the lanes, and the back end was added. Placement now meets
timing after repair, so the RTL needed no further change for speed.

Sign-off report, excerpt::

    PASS  slack        42 of 42 items passed, 874 s
    PASS  clocks       16 of 16 items passed, 1980 s
    PASS  routing      6 of 6 items passed, 368 s
    PASS  drc          3 of 3 items passed, 2824 s
    PASS  lvs          10 of 10 items passed, 779 s
    PASS  ir           2 of 2 items passed, 2559 s
    PASS  mutants      2 of 2 items passed, 2871 s
        note: survivor 7 (all): rtl/beam_in.v:103: u_beam_in.recent[3].live is never reset
    PASS  rtl          7 of 7 items passed, 943 s
        note: not a full proof: 68 of 26299 compare points rest on 20000 random cycles
    SIGNOFF PASS rfi_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks, excerpt::

    rules: 260 clock trunk nets, 0 shapes on Metal1 to Metal3 beyond 2.0 um of a pin
    rules: 731 reserved Metal5 bands, 0 block shapes inside one
    clock: clk sinks 7854 insertion_ns 1.675 skew_ns 0.320
    current: VSS Metal1 worst 0.5534 mA/um limit 1 (55.3%)
    SCAN PASS
    XCHECK PASS
    9 passed, 0 failed

================================ ========== ========== ==========
Figure                           r01        r02        Target
================================ ========== ========== ==========
Cells after synthesis            67,178     58,220     --
Cells placed                     79,839     73,397     33,000
Setup slack, slow corner (ns)    -0.510     +0.100     >= 0
Hold slack, worst corner (ns)    --         +0.080     >= 0
Clock skew, clk (ns)             --         0.320      <= 0.6
Insertion delay, clk (ns)        --         1.675      <= 2.7
Router violations                --         0          0
Static IR drop                   --         0.32%      <= 3%
Power, workload (mW)             --         88.1       --
================================ ========== ========== ==========

The clock figures are the own clock report's, over all sinks with the
SRAM clock pins. Sign-off's own figure for ``clk`` skew is 0.182 ns over
the registers alone.

What failed or went unchecked: the placed cell count stays 2.2 times the
plan and above the limits' ceiling of 66,000 (listed in the pending
file). DRC ran without the density rules, since the flow adds no metal
fill. The eight SRAMs are black boxes in DRC and LVS. Timing of the
SRAMs rests on the kit's Liberty at each corner.
