r28: release 1.6 timed at 150 MHz
=================================

This run timed the routed layout of release 1.6 (run r26) at the core
period of the 150 MHz speed grade, 6.666 ns, in every mode and corner,
to find what the grade needs. Nothing was rebuilt. The layout is trial
F1 of run r25, whose DEF is byte-identical to r26's, and the
constraints and configuration are those of commit 20a80aa:

.. code-block:: text

   signoff run signoff/rfi_slice_150.toml -j 4 --only slack,clocks -D flow_build=<F1>/build/flow --out build/signoff/r28
   make path-groups PATHS_RUN=build/signoff/r28 PATHS_DEF=<F1>/build/flow/final.def

Result
------

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 119 s
           fail setup/func/slow_1p08V_125C: -0.3608 ns (at least 0), u_update_seq.slot[1]$_DFF_PN0_/Q to
           u_update_seq.g_tap[1].tap[3]$_DFF_P_/D; 308 of 14055 endpoints miss, by 36.73 ns in all
   PASS  clocks       16 of 16 items passed, 211 s
   figures: period_ns=6.666 setup_slack_ns=-0.3608 hold_slack_ns=0.11191

Setup fails in the functional mode at the slow corner alone: WNS -0.361
ns, TNS -36.73 ns over 308 endpoints. The typical and fast corners keep
+2.31 and +2.69 ns. Hold (+0.112 ns at the fast corner), recovery,
removal, the output ports and the whole shift mode pass, since none of
them depends on the core period, and the bridge crossings keep +0.56 ns
against their bound of one core period. ``make path-groups`` lists 309
endpoints, one of them at -0.0004 ns, which sign-off rounds to zero.

Failing paths by unit
---------------------

Each failing endpoint is counted once, with its worst path, by the unit
of its start and end register:

=================================== =================================== ========= ========== ==========
Start unit                          End unit                            Endpoints Worst (ns) TNS (ns)
=================================== =================================== ========= ========== ==========
``u_update_seq``                    ``u_update_seq.u_operand_xbar``     68        -0.289     -10.65
``u_update_seq``                    ``u_update_seq`` (history taps)     72        -0.361     -8.17
``u_update_seq``                    ``u_update_seq.u_sum_tree``         38        -0.356     -4.73
``u_update_seq.u_lane_array``       ``u_update_seq.u_lane_array``       43        -0.174     -3.05
``u_update_seq.u_sum_tree``         ``u_update_seq.u_sum_tree``         34        -0.190     -2.68
``u_reg_file``                      ``u_update_seq.u_operand_xbar``     9         -0.296     -2.35
``u_update_seq.u_operand_xbar``     ``u_update_seq.u_lane_array``       14        -0.300     -2.06
``u_update_seq.u_reciprocal``       ``u_update_seq.u_reciprocal``       12        -0.112     -0.83
``u_steering``                      ``u_steering``                      7         -0.190     -0.78
``u_update_seq.u_sum_tree``         ``u_update_seq.u_reciprocal``       5         -0.252     -0.66
``u_update_seq``                    ``u_update_seq.u_lane_array``       3         -0.213     -0.52
``u_update_seq.u_reciprocal``       ``u_update_seq.u_operand_xbar``     2         -0.133     -0.21
``u_beam_in``                       ``u_beam_in``, ``u_steering``       2         -0.116     -0.18
=================================== =================================== ========= ========== ==========

The first three groups start at the update sequencer's slot counter and
channel-valid registers (``slot[0]`` to ``slot[3]``, ``rec_valid``),
whose decode selects the operands, the tap registers and the quotient
registers of each frame slot. They hold 178 of the endpoints and 23.6
ns of the TNS.

Causes
------

The script names for each path the cause that costs it most, in this
order: an SRAM output at the start, a capture clock early by 0.15 ns or
more and by at least half of the miss, repair buffers over a fifth of
the data delay, wires over 15% of it, and weak cells (drive 1, over 0.3
ns a stage) over a quarter of it. A path with none of these is counted
as logic depth.

==================================== ========= ==========================================================
Cause                                Endpoints What was measured
==================================== ========= ==========================================================
Clock skew                           298       The capture clock arrives 0.26 ns before the launch
                                               clock on average (up to 0.31 ns on the slot paths)
Logic depth                          7         Lane products and the sum tree, 28 stages and 5.55 ns of
                                               data delay on average over all 309 paths
Slack given back                     4         Weak cells over a quarter of the path
SRAM access                          0         The SRAM read paths keep +0.43 ns at 6.666 ns
Fanout                               0         1.9 repair buffers a path on average, no path over a fifth
Wire and placement                   0         0.048 ns of wire delay a path on average
==================================== ========= ==========================================================

No failing path starts at an SRAM, and none is set by wires or fanout.
Every failing path is a long register-to-register path of the update
(28 stages on average) whose capture register sits on a later branch of
the clock tree than its launch register. The tree of release 1.6 uses
``sg13g2_buf_2`` leaves, which spread the registers' arrivals to 0.341
ns (from 0.205 ns in release 1.5), and many capture registers sit behind
a clock gate of their bank.

The slack that release 1.6 gave back for power is the common cause. At
7.272 ns each of these paths had between +0.245 and +0.606 ns, and 157
of the 309 had less than +0.5 ns: the flow repairs setup to 0.2 ns at
placement, 0.1 ns after the tree and 0.3 ns on the routed layout, and
gives every slack beyond its margin back for area and power. Taking
0.606 ns off the period then takes every path of that band below zero.
The paths themselves are not out of reach at 6.666 ns: run r29 builds
the same RTL, floorplan and tree at 6.666 ns, and its flow sizes the
same paths to +0.19 ns.

Not checked in this run: power, IR drop and current density at 150 MHz,
which need a layout closed at that period (run r29).
