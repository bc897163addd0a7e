r11: first sign-off on the outline of release 1.2
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of
commit 69aca45 (the floorplan of run r10 with channels of 64 um, 8
threads, 38 minutes). It gave SIGNOFF PASS with 29 checks, every own
check and the views:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 304 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS utilization: 51.8% of a 2.985 mm2 core (cells 799942 um2, macros 745444 um2, 0 unplaced), target 52% +/- 2%
   PASS macros: four rows in order, channels 64.0 and 64.0 um, center band 803.0 um
   signoff: sign-off run, own checks and views passed

Setup was met by 0.546 ns and hold by 0.088 ns. The routed layout has
50,530 placed cells, with 1,414 hold cells (790 on SRAM ``A_DIN``) and
1,178 repair buffers on ``scan_en``. Two findings of this run decided
the next one.

The slack over the port budgets (``make views-ports``) showed the
cleaned output with 1.196 ns of its 3.6 ns budget left at the slow
corner, against 2.418 ns in release 1.0. The register of ``clean_i[6]``
stood at x = 770 um, beside the filter in the west of the center band,
1.37 mm from its pin on the east edge, and the beam input registers
stood at the south end of the spine with the register file. Commit
d5fa9e9 fences both sets of port registers at their pins, with the
beamlet stages (run r12).

The landing check run on commit e203cbe (``.ci/run``) failed in ``make
equiv``: the equivalence check gave no answer within its 30 minutes on
the placed netlist, with 49 bits of one product register undecided
(cones of 1,400 to 2,200 gates over about 30 inputs each).

The same job on the placed netlist of release 1.1 passed in 47 s on the
same machine, and the synthesized netlists of both are the same file.
Placement resized other gates and kept or removed other synthesis
buffers on the new outline (774 gates differ in size or kind between
the two placed netlists), so the synthesis stages that the job takes as
hints no longer fit part of a multiplier. Commits 396f421 and 252a6bb
prove the placed netlist equal to the RTL through the synthesized
netlist: the RTL against the synthesized netlist with the hints (11 s),
then the synthesized netlist against the placed one (1 s). Each step
was seen to fail on a copy of its netlist with one NAND gate made a NOR.
