r34: sign-off of release 1.8, the base and the derivative
=========================================================

This run rebuilt both layouts from a clean checkout of commit 8766739 and
signed off all three configurations side by side, four jobs each:

.. code-block:: text

   make signoff-all SIGNOFF_RECORD=--record THREADS=4

The base's final DEF has sha256 47b02de6..., byte for byte that of runs
r30 and r31, so release 1.7's layout is unchanged. The derivative's final
DEF equals that of trial 4 of run r33. The record's rows of the base did
not change, and the derivative's were written by this run and committed
in 6c966d8.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfi_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rfi_slice_sram512 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   signoff-all: sign-off runs, own checks and views of rfi_slice rfi_slice_sram512 passed

The derivative's four open checks come from one run. The locked case of
``+test=init`` races samples against the base's sweep end, and the
derivative's 512-word sweep grants 258 cycles later:

.. code-block:: text

   OPEN  bench        15 of 16 items passed
           fail run/test=init: BENCH FAIL, after: MISMATCH at clk cycle 188259: AHB read at 0x034: 00000007, expected 00000006
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=init: fails from seed1, seed2, seed3, ones
           fail final/test=init: fails from seed1, seed2, seed3, ones

Coverage and mutants need every run to pass, so they cannot run under the
derivative's configuration. Without that run alone (``make
signoff-sram512-without-init``, run r32 on the RTL that the
release keeps) they pass: lines 882 of 882 and branches 348 of 348, 28 of
30 mutants and 19 of 20 in control logic. Every other check of the
derivative passes, among them slack, electrical, clocks, ir, drc, lvs,
antenna, equiv and rtl. The own checks of both designs passed: rules
report 0/0/0, scan shift through all eight chains of each, the
four-state check of each netlist, the target checks on the placed and
routed layouts, the clock report, equivalence of each placed netlist
with its RTL and early sign-off, and each design's views (the base's
held to release 1.7's checksums, the derivative's pin order to release
1.7's).

Figures
-------

=================================== ===================== ===================== ===================
Figure                              1.7, 137.5 MHz (r30)  This run, base 137.5  Derivative
=================================== ===================== ===================== ===================
Setup, worst (ns)                   +0.796                +0.796                +0.200
Read paths into the pin registers   --                    --                    +0.200 (u_wgt)
Hold, worst (ns)                    +0.100                +0.100                +0.090
Clock skew, all sinks (ns)          0.482                 0.482                 0.545
Insertion delay (ns)                1.905                 1.905                 1.922
Registers' spread (ns)              0.398                 0.398                 0.433
SRAM lead over the mean (ns)        0.102 to 0.286        0.102 to 0.286        0.164 to 0.274
Static IR drop, VDD and VSS         0.31%, 0.29%          0.31%, 0.29%          0.27%, 0.30%
Current density, worst              40%                   40%                   37% (VSS Metal1)
Power at the workload (mW)          58.01                 58.01                 64.60
Die area (um2)                      3,062,375             3,062,375             2,793,118
Utilization at first placement      52.3%                 52.3%                 52.0%
Wirelength (m)                      4.05                  4.05                  3.72
=================================== ===================== ===================== ===================

Census and power by class, release 1.7 at 137.5 MHz against the
derivative (``make census``, ``make repair-causes``):

=================================== ============ ============ ========================
Class                               Release 1.7  Derivative   Target of the derivative
=================================== ============ ============ ========================
Logic cells                         34,546       34,885
Flip-flops                          6,672        6,709
Tie cells                           859          734
Clock gates                         87           85
Clock tree cells                    1,678        1,819
Hold delay cells                    1,022        822
Repair buffers                      5,817        4,875
Placed cells without spares         50,682       49,930       51,500 or less
Spare cells                         924 (1.79%)  948 (1.86%)  2% or less
Cell area with spares (um2)         863,954      850,438      870,000 or less
SRAM power (mW)                     3.54         8.83
Sequential power (mW)               30.94        31.90
Combinational power (mW)            15.46        15.64
Clock power (mW)                    8.08         8.23
Total power (mW)                    58.01        64.60        58.5 or less
=================================== ============ ============ ========================

Of the derivative's 822 hold cells, 278 end on SRAM ``A_DIN`` (214
pins, against 512 pins and about 1.5 cells each in the base), 461 on
flip-flop data and scan inputs behind the ports and across leaves, and
15 on ``A_ADDR``. Its 4,875 repair buffers are the ports (481), the
``scan_en`` tree at its floor (984), the resets (412), fanout limits
(643), slew and capacitance (1,064) and timing (1,291). The logic and
flip-flops differ from the base's by the derivative's first-word
registers and word selects, and the base's synthesis at 6.666 ns.

The derivative misses its power target by 6.1 mW. The SRAMs alone add
5.3 mW, and the rest lies within 1.1 mW of the base. The target stays
open (``signoff/pending``, ``power_sram512``). Not run here: the release
bars (run r35).
