r38: trial layout of the derivative's sweep at the base's cycles
================================================================

Release 1.8 swept 512 words after ``rst_n`` and ``INIT``, so the
derivative granted its first sample at ``W + 523`` and failed the
locked run ``init`` (runs r36 and r37). Under ``RFI_SRAM512`` the sweep
now keeps the base's 256 cycles and writes one word of each channel's
weights and matrix with a mark, the second reads take the other word as
0 under the mark, and every granted sample writes its matrix back (the
specification, Derivative on four 512x64 SRAMs, Sweep, reviewed in rows
SW-1 to SW-3). The base's preprocessed RTL is unchanged.

On the RTL of commit 68cde42 the derivative's bench passes all fifteen
runs, ``init`` among them, and the alpha bench sees the core ready after
49 polls. The 28 hand mutants of the derivative are all caught, the new
ones by the case ``sram512`` and by the assertion that no consumer takes
an unwritten word. Synthesis gives 43,705 cells against 43,687 before
(+18) and 6,730 flip-flops against 6,727.

Trial
-----

The derivative was laid out from commit 65061e1 at eight threads (``make
gds BLOCK=rfi_slice_sram512``) and signed off with its own output
folder. The flow closed at +0.236 ns setup and +0.071 ns hold on its
extraction. The sign-off run passed every timing check, the power check,
the bench with ``init``, and coverage (100% of lines, 99.7% of branches
by the design's own bench), and failed its electrical check on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pmat1.u_macro/A_MEN 0.6746 ns (at most 0.5952)

Worst setup paths at the slow corner, by the sign-off's timing:

=================================== ======== =========================================
Endpoints                           Slack    Start of the worst path
=================================== ======== =========================================
Any (func)                          +0.254   ``u_wgt.u_macro/A_DOUT[48]``
``u_hist`` read registers           +0.298   ``A_DOUT[26]``
``u_wgt`` read registers            +0.254   ``A_DOUT[48]``
``u_pmat0`` read registers          +0.276   ``A_DOUT[48]``
``u_pmat1`` read registers          +0.262   ``A_DOUT[30]``
``pmat_low`` (matrix second read)   +0.811   ``slot[0]``
``g_tap[1]`` (weights, W1 Q)        +0.673   ``slot[2]``
``g_tap[2]`` (weights, W2)          +0.517   ``slot[2]``
=================================== ======== =========================================

Times are in ns. The registers that take the substituted words keep
at least 0.5 ns, so the AND gates of the marks cost the read paths
nothing. Hold was +0.084 ns at the fast corner.

Cause of the slew failure
-------------------------

``A_MEN`` of ``u_pmat1`` is driven by a ``sg13g2_nor2b_2`` whose enable
input comes from ``pmat_en`` through a repair buffer on a net of 274 fF,
at 0.87 ns. With the sign-off's own parasitics the flow's timing gives
0.316 ns at the pin, and the sign-off 0.675 ns, 2.14 times as much. The
512x64's views measure slew between 30% and 70% with a derate of 0.5,
the cells between 20% and 80%, and the sign-off converts between them
where the flow does not. The flow's repair therefore saw the pin within
its limit. Only this pin passed 0.25 ns on the flow's extraction, the
next being ``u_pmat0``'s ``A_DIN[25]`` at 0.248 ns.

Fix
---

The ECO rounds now put a ``sg13g2_buf_4`` in front of each SRAM input
whose slew passes the design's ``sram_input_slew`` (commit f823edc),
0.25 ns for the derivative, which is the SRAM's 0.595 ns divided by the
ratio with about 10% in hand. The base sets no such limit, so its
layout stays byte for byte that of release 1.7. Run r39 builds the
layout with the fix.

=================================== ================ ================
Figure                              r36 (1.8)        r38 (trial)
=================================== ================ ================
Setup, sign-off                     +0.181           +0.254
Read paths, worst                   +0.181           +0.254
Hold, sign-off                      +0.108           +0.084
Slew at the SRAM pins               within limits    1 over
Locked run ``init``                 fails            passes
=================================== ================ ================

The trial's power and cell census were not taken, since the fix changes
the layout. Run r39 gives them.
