r36: power of the derivative, and the sign-off of release 1.8 on it
===================================================================

Run r34 left the derivative at 64.60 mW at the workload against its
target of 58.5 mW. The four 512x64 SRAMs take 8.83 mW, 5.3 mW more than
the base's eight 256x64, and no layout change reaches them. The largest
class was the flip-flops' clock pins (31.90 mW sequential power), and
the per-instance power of r34 showed two groups clocked in every cycle
although few of their bits change:

.. code-block:: text

   u_clean_out.ast_line   576 flip-flops   5.39 mW   9.36 uW each
   u_clean_out.chan_line  144 flip-flops   1.35 mW   9.40 uW each
   u_beam_in.gap_flags    256 flip-flops   1.50 mW   5.88 uW each

The 18-stage line of sample records in ``clean_out`` moves every stage in
every cycle, and each gap flag is an enabled flip-flop with its own
multiplexer. Under ``RFI_SRAM512`` the records now stand in a rotating
buffer of 18 entries, each written through its own clock gate for a
valid sample only, and the flags in 32 gated banks of eight (the
specification, Derivative on four 512x64 SRAMs, Power). The ports see
the same cycles. The base's preprocessed RTL is unchanged and its
synthesized netlist is byte-identical to release 1.7's.

Trial
-----

The derivative was laid out from commit 0f31099 at eight threads
(``make gds BLOCK=rfi_slice_sram512``) and timed and powered by
``signoff run --only power,timing,clocks`` with its own output folder:

.. code-block:: text

   PASS  power        4 of 4 items passed, 235 s
   figures: power_mw=57.744 period_ns=7.272 setup_slack_ns=0.18104 hold_slack_ns=0.108 ...

The coverage and mutant checks without the locked init run (``make
signoff-sram512-without-init``) then left three survivors in the banks
of gap flags, which the case ``sram512`` did not reach. The case now
refuses four filled channels in each bank (commit 2db543d), and the
second run caught them (doc/verification.rst). The review of the change
is rows PW-1 and PW-2 of the design review.

Sign-off
--------

From a clean checkout of commit 289e87f, all three configurations side
by side, four jobs each, in 61 minutes:

.. code-block:: text

   make signoff-all SIGNOFF_RECORD=--record THREADS=4

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rfi_slice_sram512 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   signoff-all: sign-off runs, own checks and views of rfi_slice rfi_slice_sram512 passed

The base's final DEF has sha256 47b02de6..., that of runs r30 and r34,
and its record rows did not change. The derivative's four open checks
are the locked init run's, as in r34. Every other check passed, among
them power, slack, electrical, clocks, ir, drc, lvs, antenna, equiv and
rtl, and so did the own checks of both designs and their views. The
derivative's trial and sign-off layouts gave the same figures at eight
and at four threads.

================================= ============ ============= ========================
Figure                            r34          This run      Target of the derivative
================================= ============ ============= ========================
Setup, worst (ns)                 +0.200       +0.181        +0.1 or more
Read paths, worst SRAM            +0.200 wgt   +0.181 hist   +0.1 or more
Hold, worst (ns)                  +0.090       +0.108        0 or more
Clock skew, all sinks (ns)        0.545        0.510         0.6 or less
Insertion delay (ns)              1.922        1.932         2.7 or less
Registers' spread (ns)            0.433        0.479
SRAM lead over the mean (ns)      0.164-0.274  0.166-0.229
Static IR drop, VDD and VSS       0.27%, 0.30% 0.26%, 0.29%  3% or less
Current density, worst            37%          31% (VDD      100% or less
                                               Metal1)
Utilization at first placement    52.0%        52.3%         51.5% to 52.5%
Wirelength (m)                    3.72         3.82
================================= ============ ============= ========================

The read paths by SRAM (``make path-groups BLOCK=rfi_slice_sram512
PATHS_SLACK_NS=0.4``) are the worst setup paths of the layout:

.. code-block:: text

   path_groups: 64 endpoints, worst 0.181, total 13.076 ns, u_hist.u_macro to u_hist, sram_access
   path_groups: 63 endpoints, worst 0.262, total 17.585 ns, u_wgt.u_macro to u_wgt, sram_access
   path_groups: 56 endpoints, worst 0.305, total 17.824 ns, u_pmat1.u_macro to u_pmat1, sram_access
   path_groups: 64 endpoints, worst 0.274, total 18.790 ns, u_pmat0.u_macro to u_pmat0, sram_access

Census and power by class (``make census``, ``make repair-causes``,
``make power-classes`` on a power run of its own, since the first
power-classes call here named the sign-off run's instance list as its
report and wrote over it):

=================================== ============ ============ ============ ========================
Class                               Release 1.7  r34          This run     Target of the derivative
=================================== ============ ============ ============ ========================
Logic cells                         34,546       34,885       35,312
Flip-flops                          6,672        6,709        6,727
Tie cells                           859          734          734
Clock gates                         87           85           135
Clock tree cells                    1,678        1,819        1,638
Hold delay cells                    1,022        822          928
Repair buffers                      5,817        4,875        5,267
Placed cells without spares         50,682       49,930       50,742       51,500 or less
Spare cells                         924 (1.79%)  948 (1.86%)  948 (1.83%)  2% or less
Cell area with spares (um2)         863,954      850,438      855,749      870,000 or less
SRAM power (mW)                     3.54         8.83         8.83
Sequential power (mW)               30.94        31.90        25.71
Combinational power (mW)            15.46        15.64        16.14
Clock power (mW)                    8.08         8.23         7.06
Total power (mW)                    58.01        64.60        57.74        58.5 or less
=================================== ============ ============ ============ ========================

By the project's classes the flip-flops take 25.22 mW (30.45 in the
base), the clock tree 6.69 mW (7.80), the logic 10.79 mW, the repair
buffers 4.52 mW and the 135 clock gates 0.38 mW. The change costs 427
logic cells, 18 slot flip-flops and 50 clock gates. The 928 hold cells,
by the kind of pin that their chain ends on (a chain before pins of two
kinds counts under each), end on register data inputs (282), SRAM
``A_DIN`` (238 on 197 pins), scan inputs (209), output ports (167),
other SRAM inputs (23) and other cells (17).
The 5,267 repair buffers are the ports (481), the ``scan_en`` tree at
its floor (993), the resets (396), fanout limits (702), slew and
capacitance (1,050) and timing (1,645).

The derivative now meets its power target by 0.76 mW. Not run here: the
release bars (run r37).
