r05: sign-off on the frozen outline
===================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` was run
on a clean checkout of commit 23ec1ba, beside the locked limits. It
rebuilt the layout from the RTL to GDS in under 3 minutes, ECO stage
included, ran the whole sign-off, the own checks and the views, and took
30 minutes in all. The sign-off run gave SIGNOFF PASS in both modes at
the slow, typical and fast corners, lock and the die-area goal included,
and every own check passed. Its figures are in ``runs/signoff.csv``
(commit 6c24d45).

Between r02 and this run the outline was fixed in the settings, the tie
cells were shared, 32 constant carry registers left the multiplier lanes,
``DELTA`` and ``FLOOR`` became 23-bit fields, and the ECO stage was added
(runs r03 and r04). Before it, a rehearsal on commit 22e2367 failed only
the record check, because the figures had moved from r02, as expected.

Sign-off report, excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     5 of 5 items passed, 96 s
        note: 3 of 520 points left out, in reciprocal: the clamp of y1 cannot act ...
    PASS  slack        42 of 42 items passed, 123 s
    PASS  rtl          7 of 7 items passed, 410 s
        note: not a full proof: 62 of 26197 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 436 s
    PASS  ir           2 of 2 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  drc          3 of 3 items passed, 1561 s
        note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, excerpt::

    rules: 269 clock trunk nets, 0 shapes on Metal1 to Metal3 beyond 2.0 um of a pin
    rules: 17353 padded cells, 0 sides without a free site
    rules: 731 reserved Metal5 bands, 0 block shapes inside one
    clock: clk sinks 7820 insertion_ns 1.601 skew_ns 0.351
    clock: hclk sinks 98 insertion_ns 0.594 skew_ns 0.045
    current: VDD Metal1 worst 0.4052 mA/um limit 1 (40.5%)
    SCAN PASS
    XCHECK PASS
    abstract: every reserved track open, supply pins on TopMetal1, nothing on the layers above

================================ ========== ========== ==========
Figure                           r02        r05        Target
================================ ========== ========== ==========
Cells after synthesis            58,220     58,047     --
Placed cells (census)            73,397     66,563     33,000
Tie cells                        7,650      1,022      --
Cell area (um2)                  1,107,815  1,053,248  --
Die (um)                         2,302.02 x 2,302.02 x frozen
                                 1,534.68   1,534.68
Setup slack, worst (ns)          +0.100     +0.644     >= 0
Hold slack, worst (ns)           +0.080     +0.093     >= 0
Clock skew, clk, all sinks (ns)  0.320      0.351      <= 0.6
Insertion delay, clk (ns)        1.675      1.601      <= 2.7
Router violations                0          0          0
Rules report, all three counts   0          0          0
Static IR drop                   0.32%      0.35%      <= 3%
Grid current density, worst      55%        41%        <= 100%
Power, workload (mW)             88.1       87.2       --
================================ ========== ========== ==========

Worst paths
-----------

The five worst setup ends and the five worst hold ends over both modes
and all three corners, from the sign-off run's timing reports:

===================================== ============================================= ======== ====== =====
Start                                 End                                           Slack    Corner Mode
===================================== ============================================= ======== ====== =====
``u_update_seq.rec_update[0]``        ``g_lane[7].u_lane.reg_a[9]``                 +0.644   slow   func
``u_update_seq.slot[0]``              ``u_update_seq.wgt_word[41]``                 +0.749   slow   func
``u_update_seq.slot[3]``              ``g_pi_copy[0].copy0[31]``                    +0.751   slow   func
``u_operand_xbar.u_reg[48]``          ``g_lane[2].u_lane.reg_b[15]``                +0.757   slow   func
``u_update_seq.slot[3]``              ``g_pi_copy[0].copy0[22]``                    +0.764   slow   func
``beamlet_in[38]``                    ``u_beamlet_pipe.stage1[38]``                 +0.093   fast   both
``beamlet_in[14]``                    ``u_beamlet_pipe.stage1[14]``                 +0.097   fast   both
``beamlet_in[57]``                    ``u_beamlet_pipe.stage1[57]``                 +0.099   fast   both
``beamlet_in[6]``                     ``u_beamlet_pipe.stage1[6]``                  +0.102   fast   both
``beamlet_in[7]``                     ``u_beamlet_pipe.stage1[7]``                  +0.102   fast   both
===================================== ============================================= ======== ====== =====

Setup is limited by the update control in the center band: the frame
slot and the update record decode the operand selects, which fan out to
operand registers of all eight lanes and to the crossbar's copies, up to
about 400 um across the band in one cycle. Hold is limited by the
beamlet bus's first stage, which stands within 100 um of the west pins
by design. With a minimum input delay of 0 ns, the data path is only the
port buffer and a short wire, and the hold margin is what the clock
insertion of the register leaves against the 0.05 ns uncertainty at the
fast corner. The worst recovery path, the core reset tree from the
reset synchronizer, has +1.81 ns.

What failed or went unchecked: the placed cell count stays twice the
requirement's figure and above the limits' ceiling of 66,000, listed in
the pending file. DRC ran without the density rules, since the block has
no metal fill, and the eight SRAMs are black boxes in DRC and LVS. Their
timing rests on the kit's Liberty at each corner. The rtl check rests on
random cycles for 62 of 26,197 compare points. Power is at the typical
corner, with activity from a run without cell delays.
