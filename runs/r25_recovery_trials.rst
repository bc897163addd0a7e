r25: back-end cells and power of release 1.5, and the trials of the 1.6 plan
============================================================================

This run measured where release 1.5's back-end cells and power go, and
judged each change of the specification's back-end plan for release 1.6
on a trial layout before the layout that is signed off was built.

Measurement of release 1.5
--------------------------

The base layout of release 1.5 was rebuilt at b5bf731 (``make gds``)
with only the logging of added cells put into the flow. Its DEF equals
run r23's byte for byte (SHA-256 ``5fcd73ab...``). ``make census``,
``make repair-causes`` and a sign-off run of the power check alone
(``signoff run --only power``, 214 s, 60.145 mW as in r23) gave the
tables of the specification's plan, among them:

.. code-block:: text

   causes: layout build/flow/final.def: 6547 repair buffers and inverters on 2772 trees
   causes:   cause ports             481
   causes:   cause scan_en          1207
   causes:   cause resets            354
   causes:   cause fanout_limit     1391
   causes:   cause slew_and_cap      194
   causes:   cause timing           2920
   causes:   step timed_placement   4035
   causes:   scan_en tree: 1208 cells for 6835 loads, floor 976
   power: clock tree buffers and inverters      1209     4.788     5.406    0.0006   10.195  17.0%
   power: flip-flops and lockup latches         6672    27.115     3.738    0.0047   30.858  51.3%
   power: repair buffers                        6547     0.638     3.932    0.0008    4.571   7.6%

Two findings set the plan. Timing-driven placement keeps the buffers
that it tries on every net (4,035 cells, 1,541 of them beyond the
fanout floor of their trees), and the repairs that follow size every
cell for area and rebuild the ``scan_en`` tree with inverter pairs. The
clock tree's buffers are the largest share of power that the back end
can change.

Trials
------

Each trial is the whole flow to the routed layout at 4 threads, about
6 minutes, on a copy of the working tree with ``FREEZE_ALL`` in the RTL.
Setup is the flow's own figure after the routed stage, on extracted
wires. Power is the sign-off power check on that layout, where it was
run. Cells are counted without the 924 spares.

===== =================================================== ====== ====== ====== ======= ======= ======
Trial Change from the trial named                         Hold   Repair Clock  Placed  Setup   Power
===== =================================================== ====== ====== ====== ======= ======= ======
base  1.6 RTL on the 1.5 flow                             1,324  6,582  1,163  50,177  +0.189  --
A     hold with delay cells alone                         1,227  6,488  1,143  50,159  +0.263  --
B     A, SRAM lead 0.35 ns                                1,136  6,525  1,145  50,094  +0.308  --
C     A, placement keeps no buffers                       802    6,004  1,296  51,343  +0.539  --
D     C, setup repair on failing paths alone              --     --     --     --      -0.413  --
E     A, setup repair on failing paths alone              1,106  6,338  1,168  50,148  -0.116  --
G     E, own ``scan_en`` tree not held, slack given back  994    6,702  1,190  50,454  +0.234  59.27
H     C, own tree, logic kept, slack given back           1,071  5,408  1,146  50,008  +0.201  59.82
L     C, own tree held, no gate copies or rebuilt logic   1,221  5,726  1,340  49,979  +0.219  59.85
M     L, SRAM lead 0.3 ns                                 1,153  5,768  1,341  49,950  +0.219  60.57
N     L, cells sized down on the global routes            1,221  5,723  1,340  49,976  +0.213  59.54
O     N, ``sg13g2_buf_2`` leaves                          1,072  6,058  1,766  50,653  +0.166  58.05
T     O, upper tree ``sg13g2_buf_4`` to ``buf_16``        1,110  5,874  1,553  50,096  +0.207  58.57
V     T, SRAM lead 0.25 ns                                1,069  5,974  1,554  50,188  +0.282  --
X     O, lead 0.25 ns, routed stage to 0.3 ns, tree       1,195  5,584  1,775  50,280  +0.252  --
      stage to 0.1 ns
Y     X, routed stage in rounds                           1,195  5,584  1,775  50,280  +0.280  58.13
Z     Y, own core reset tree                              1,131  6,211  1,593  50,479  +0.293  --
F1    Y, SRAM lead 0.2 ns                                 1,145  5,625  1,766  50,237  +0.214  58.11
F2    Z, SRAM lead 0.2 ns                                 1,220  5,694  1,590  50,058  +0.280  58.40
===== =================================================== ====== ====== ====== ======= ======= ======

Trials F, I, J, K, Q, R, S and U are left out of the table. In F, I and
J, placement kept its buffers and the scan enable tree was not held,
which repair then rebuilt (1,521 cells). K, Q and R repaired setup on
the failing paths alone after a placement with buffers: K missed by
1.13 ns after the tree, and Q and R came out of detailed routing at
-0.198 and +0.142 ns. S (an upper tree of ``sg13g2_buf_4`` and ``buf_8``) missed by
0.25 ns before the routed stage, which then added 2,000 buffers. U (no
hold repair before global routing) saved 25 hold cells against T.

What the trials showed:

* Delay cells alone cut the hold cells on ``A_DIN`` from 838 to about
  550, with one or two cells a pin in place of up to five.
* Placement without its own buffers, net repair without inverter pairs
  and setup repair without copied gates give about 860 repair buffers
  fewer. The held ``scan_en`` tree is at its floor (978 for 6,836
  loads).
* ``sg13g2_buf_2`` leaves move power by 1.5 to 1.8 mW (L to O), and
  the rest of the trials by no more than 0.6 mW. They add 400 to 600
  clock cells.
* The placed-cell count stays within 49,950 to 50,650 for every
  configuration that meets timing, and placement alone moves it by
  about 300 cells between runs of the same flow.
* The routed stage's setup moved by up to 0.3 ns between trials, so
  it now repairs in rounds until 0.2 ns is kept (Y).

F1 is the flow of commit dbb0e20 and the layout that run r26 signs off.
Its clock report gives a skew of 0.427 ns over all sinks, a registers'
spread of 0.341 ns and SRAM leads of 0.160 to 0.273 ns.
