Design review
=============

The plan was reviewed against the requirements before any design work,
by readers who had no part in it. Each row is a fault that a concrete
case showed, with the fix that went into the specification and the test
or run that covers it. Rows DR-1 to DR-9 come from the first review of
the plan. Rows SR-1 to SR-5 come from a second review of the plan, and
were checked against the specification before the RTL was written. Rows
CR-1 to CR-3 are faults found in closing the frozen design. Rows AR-1
to AR-12 come from the reviews of the area plan for release 1.1 (the
specification's area plan), by readers who had only the requirements
and the plan, before its RTL was written. AR-7 to AR-12 concern the
clock gates of change A7, which were added to the plan after the first
review. Rows FR-1 to FR-4 come from the review of the floorplan of
release 1.2 (the specification's floorplan section), by a reader who
had only the requirements and that section, before the layout that is
signed off was built. Rows SP-1 to SP-9 come from the review of the
spare cell field of release 1.4 (the specification, Spare cells), by a
reader who had only the requirements and the specification's floorplan,
clock and test sections, before the field was laid out. Rows E2-1 to
E2-10 come from the review of the plan of the metal-only ECO of release
1.5 (the specification, Metal-only ECO of release 1.5), by a reader who
had only the requirements, the Spare cells and ECO sections and the
``FREEZE_ALL`` text of the interface description. The ``eco2`` targets
and the eco2 configuration that rows E2-1 to E2-10 name stand in the
commit of release 1.5, 1c53d18. From release 1.6 ``FREEZE_ALL`` is in the
base RTL, and the bench run ``floor+freeze_all`` of row E2-6 is a run of
the base bench.
Rows BR-1 to BR-8 come from the review of the back-end cells and power
plan of release 1.6 (the specification's plan of that name), by a reader
who had only the requirements, the specification's floorplan and clock
tree sections and the plan, before the layout that is signed off was
built.
Rows SG-1 to SG-9 come from the review of the plan of the 150 MHz speed
grade of release 1.7 (the specification, 150 MHz speed grade), by a
reader who had only the requirements, the specification's sections on
clocks, the floorplan, the clock tree, the back-end plan of release 1.6
and the speed grade with its plan, before the layout that is signed off
was built. The reader also worked the SRAM read paths (+0.47 ns by the
Liberty against +0.43 ns measured), the bridge crossings (5.75 ns left
for the synchronizer's first stage, the held data read two periods after
the request), shift mode, power, and the latency and update schedule,
which no stage change touches, and found them sound.
Rows D8-1 to D8-9 come from the review of the plan of the derivative
(the specification, Derivative on four 512x64 SRAMs), by a reader who
had only the requirements, that section with the sections of the
specification that it builds on, and the interface description, before
the derivative's layout was built. The RTL of the derivative was written
before this review, and the review's faults were fixed in the
specification and checked against it. The reader also worked one full
frame with three channels in flight at every phase, the sweep and a core
reset with an access in the first cycle after, hold at the fast corner
(0.27 to 0.43 ns needed on A_DIN, up to 0.64 ns on A_ADDR), the outline
(2,052.54 x 1,368.36 um, 2,808,612 um2, the pins fitting with room) and
the current density over the SRAMs, and found them sound apart from the
rows below.

============ ======== ================================================ ================================================ ================================================
Case         Severity Failing case                                     Fix                                              Covered by
============ ======== ================================================ ================================================ ================================================
DR-1         high     Samples arrive 13 or 14 cycles apart, off any    Output path at a fixed latency on two filter     Bench run ``arrivals`` (12, 13, 14 and
                      12-cycle grid. Updates started at arrival in a   lanes. The update waits for the next boundary    irregular spacing, bit-exact against the
                      static table booked one lane twice and met a     of a free-running frame and owns two SRAM port   model); assertion in ``update_seq`` that no
                      write-back with a read.                          cycles per frame. The output path reads in the   lane or SRAM port is booked twice.
                                                                       first free cycle of three.
DR-2         high     At 6 lanes the interval is 16 cycles, and a      Beam port contract per lane count. A sample      Bench run ``contract``; own simulation of the
                      stream 13 or 14 cycles apart lost samples        outside it leaves unmodified at the normal       design built with 6 lanes (192 channels at
                      without any output.                              latency with ``clean_flag`` set and is counted.  spacing 16, and a 256-channel stream).
DR-3         high     A release synchronizer on the fabric reset lost  ``ahb_resetn`` drives the ``hclk`` flip-flops    Bench run ``fabric_reset``: write in the first
                      a write in the first cycle after reset, which    directly and is timed as recovery and removal.   ``hclk`` cycle after release, read back.
                      still completed with OKAY.
DR-4         high     A reset in mid-handshake cleared the bridge's    Holding registers without reset, loaded only     Bench runs ``core_reset`` and ``fabric_reset``:
                      holding registers: zeros read with OKAY, or an   while idle. The core side arms only after it     each reset at phases of a read and a write.
                      access at address 0 that nobody issued.          has seen the request low.
DR-5         high     With a zero reference and k = 4 the diagonal of  Division by lambda skipped for the whole matrix  Bench run ``ceiling``: zero reference to the
                      P saturated, P became indefinite and the gain    when any diagonal term would pass the ceiling.   ceiling, then a returning carrier that is
                      reversed for good.                               Negative alpha handled as in SR-3.               cancelled again.
DR-6         medium   An epoch strobe during a partial bank write      Ready bit per bank, cleared by any write to it,  Bench run ``banks``: strobe during a partial
                      swapped in new delay with old Doppler.           set by a commit. A swap needs the inactive bank  write, two strobes in one spectrum.
                                                                       ready, else it is skipped and counted.
DR-7         high     TopVia1 landings next to a reserved Metal5       Reserved tracks are 0.62 um keep-out bands for   Rules report after routing and after every ECO.
                      track left 0.01 um against the 0.21 um spacing   the router and the grid. Landings sit 0.84 um
                      that a chip wire needs.                          or more from a band.
DR-8         medium   An SRAM clock offset up to 0.4 ns left 0.2 ns    SRAM clocks 0.2 ns early, registers within       Own skew and insertion report after the clock
                      for 4,500 registers, which need about 0.35.      0.4 ns. SRAM input hold met by delay cells.      tree and after routing; hold at both corners.
DR-9         medium   ``LANES`` was to be set before 3,000 to 4,000    Cells counted at first synthesis and at first    Run records of the first synthesis and
                      later cells existed, so 8 lanes landed at        placement, later cells estimated, then           placement.
                      36,000 to 37,000 placed cells.                   ``LANES`` set.
SR-1         high     A bank that became active stayed ready, so a     A bank's ready bit is cleared when the bank      Bench run ``banks``: two epochs with one commit,
                      late software update let the next epoch swap     becomes active.                                  the second swap skipped and counted.
                      polynomials from two epochs ago back in, and
                      no skip was counted.
SR-2         high     An ``INIT`` command blanked the beamlet bus and  Only the core reset clears the beamlet stages.   Bench run ``init``: beamlet unchanged,
                      dropped about 18 cleaned outputs.                During a sweep every sample leaves through the   one output for every sample.
                                                                       bypass at the normal latency, flagged.
SR-3         high     Cutting P to 17-bit operands on a nearly         A negative alpha stops the update: weights       Bench run ``negalpha`` with a strong constant
                      singular matrix gave a negative alpha, hidden    unchanged, P rewritten as ``DELTA`` times the    carrier; ``NEGALPHA`` counts.
                      by the clamp, and the channel diverged.          identity, event counted.
SR-4         high     A masked or refused sample left the history      Every granted sample stores its reference, also  Bench run ``contract``: a channel masked and
                      stale, so the filter used old taps after the     when masked. A refused sample sets a gap flag,   unmasked, and a refused sample followed by four
                      mask with ``clean_flag`` clear.                  and the channel stays bypassed until four        flagged outputs.
                                                                       consecutive samples are stored.
SR-5         high     An update in flight wrote its old state back     ``INIT`` cancels every waiting and in-flight     Bench run ``init``: ``INIT`` at several
                      over the sweep, or took the SRAM port from it.   update and gives the sweep sole use of the SRAM  frame phases under traffic.
                                                                       ports.
CR-1         high     A DELTA or FLOOR with bit 23 set gave a negative DELTA and FLOOR are 23-bit fields. Bit 23 reads  Bench run ``registers`` (read-back with bit 23
                      diagonal of P, since the stored diagonal is read as 0 and ignores writes, so every diagonal of P  written), DELTA and FLOOR cases of the bench.
                      as signed. The model read both as unsigned.      stays positive.
CR-2         low      32 flip-flops in the multiplier lanes held carry Only the live carry columns are registered.      SAT proof on the lanes' reduction tree; tie
                      columns that are zero for every pair of                                                           record of run r04.
                      operands, and each took a tie cell.
CR-3         medium   Placement gave each of 7,650 tie loads its own   Tie cells shared by up to 8 loads in a 60 um     Sign-off fanout and capacitance checks; run r04.
                      tie cell (55,557 um2), a tenth of the placed     box. The SRAM mode pins keep one each.
                      cells.
AR-1         high     An INIT performed at W = 120 lets the update     No second matrix read from edge W + 1 until the  Bench run ``init`` (INIT at every frame phase);
                      started at F = 120 run. Its second read of the   sweep ends; that update's matrix write is        SRAM port assertion in ``update_seq``.
                      matrix at F + 13 = 133 meets the sweep, which    dropped by the INIT anyway.
                      writes word 4 there.
AR-2         high     SRAM clocks 0.4 ns ahead of the registers' mean  Change dropped; the SRAM clocks stay 0.2 ns      Own clock report and sign-off skew on the
                      with a register spread of 0.4 ns can give 0.75   ahead. A trial on the 1.0 layout saved only 164  release run.
                      ns of skew against 0.6 ns.                       hold cells.
AR-3         medium   The shared reciprocal tree can only remove the m Estimate set to -1,200 cells until measured.     Size record of the release 1.1 RTL.
                      y0 tree, which is narrower than a full product,
                      so -1,800 cells overstated the saving.
AR-4         medium   Two 18x9 partial products need two 27-bit carry  Kept on the measured trial of one lane (-110     Size record; placed slack of every run.
                      chains in the first stage, so the lane may grow  cells); the saving is taken only if the size
                      instead of shrink.                               record confirms it, and the first stage is timed
                                                                       at placement.
AR-5         medium   A granted sample at edge 100 and a refused one   The phase that addresses the shared table is     Bench runs ``contract`` and ``arrivals``
                      at edge 101: with the phase loaded every cycle,  loaded only for a granted sample.                (refused samples next to granted ones).
                      the granted sample's cosine is read with the
                      refused sample's phase.
AR-6         medium   The floor table of what the function needs       Table completed and balanced to the plan's       The specification's area plan.
                      summed to 48,900 against the planned 54,553 and  total.
                      left out the reciprocal, steering and bus units.
AR-7         medium   A7 counted the enable buffers twice (-7,500      Placed estimate set to -6,800 and the totals     Census and size record of each A7 step.
                      placed against -7,000 after synthesis) and left  restated; the census of each change measures it.
                      out the leaf buffers that gated banks cannot
                      share and the hold cells of copies that lose
                      their multiplexer.
AR-8         low      2.3 cells a bit over 3,500 bits less one gate a  Synthesis estimate set to 2.3 cells a bit over   Size record of each A7 step.
                      bank does not give -7,000; the trial already     about 3,300 bits, gates included.
                      counted its gate.
AR-9         medium   The floor table's back-end row of 6,200 cannot   Back-end row raised to 7,900 and the total to    The specification's area plan; census of the
                      hold 5,000 buffers, a clock tree of about 1,230  49,000.                                          release run.
                      and about 1,185 hold cells.
AR-10        medium   Registers that load one of several values        Such a register is gated with the OR of its      Bench runs (all), equivalence of each placed
                      (``hist_wdata``, the steering accumulators,      conditions and keeps its data multiplexer.       netlist.
                      ``ahb_rdata``) were neither in nor out of A7.
AR-11        medium   A mask write's decode from the bridge's hclk     The crossing bounds are written from the holding Place stage checks in CI; sign-off crossings;
                      holding registers now ends on a gate's enable    registers, so they cover the enable pin; the     bench run ``contract`` (mask write raced against
                      pin, a new crossing endpoint.                    flow fails on any unconstrained endpoint.        samples).
AR-12        low      The plan said the architecture names A7's        A7 is described as an extension of the required  The specification's area plan.
                      gating; the requirements name gating on lane     clock gating.
                      groups and SRAM enables only.
FR-1         high     The 0.62 um band around a reserved track leaves  None needed. The band is a routing obstruction   Rules report (no block wire in a band); DRC of
                      0.01 um to a wire on the next Metal5 track, so   with zero spacing to block wires, and already    the sign-off run r11; the abstract check of
                      only two tracks in five would be usable and a    holds the chip wire's spacing, so a block wire   ``make views``.
                      56 um mouth would be 75% full.                   on the next track is 0.22 um from a 0.20 um
                                                                       wire on the reserved one. The routed 56 um
                                                                       channel carries 60 Metal5 wires across a mouth
                                                                       that two tracks in five could not hold.
FR-2         medium   The channel was sized on the free tracks alone.  The channel is sized at a strap column, where    Run r10 (channels of 48, 56 and 64 um routed);
                      At a TopMetal1 strap each rail's stack takes     each rail of the strap's net takes one Metal3    route of run r11 without violation.
                      Metal3 and Metal5 tracks, and the 139 nets of a  and three Metal5 tracks: 3.8 tracks per micron,
                      56 um channel fill well over 60% of what is      62 um at 60%, set to 64 um.
                      left there.
FR-3         low      The section gave ten Metal5 straps over every    The straps are placed in the gaps of the die's   Grid stage check (no Metal5 shape in a band);
                      SRAM and named only two of its three supply      band grid, so no SRAM position puts one in a     rules report; grid and IR checks of run r11.
                      pins. The SRAM rows sit at four phases of the    band. The section now gives nine or ten straps
                      2.1 um band grid.                                and names ``VDDARRAY!``, which joins ``VDD``.
FR-4         low      The reason for keeping the strap pitch had the   The reason now rests on the sign-off run's       IR check and ``make current-density`` of run
                      effect backwards: the same current on 17% less   static drop and current density at the new       r11.
                      free area raises the rail drop, and the last     density. The pitch is kept.
                      56 um of the VDD rails in the east and the VSS
                      rails in the west are fed from one side.
SP-1         high     Groups beside a 70 um port fence, 140 um apart   The sites are planned by covering every point of Target check ``spare_reach`` on the placed and
                      as the plan said, leave a register at the east   a 10 um grid over the standard-cell area, fences routed layouts (run r18: farthest point 140.0
                      core edge 154 um from the nearest group; each    included, so the groups beside each port fence   um), seen to fail with one group removed.
                      such group covers only 112 um of the fence's     stand as close as that cover needs. The plan
                      length.                                          text no longer gives a spacing.
SP-2         high     The stated lattice cannot give 74 groups: at its Groups of 12 cells (one inverter). Groups may    ``spare_sites`` log and the target check
                      best offset at least 82 are needed, and a greedy stand wholly inside the SRAM pin fences of the   ``spares`` and census (77 complete groups) of
                      fill gave 88, which is 2.2% of the placed cells. center band. The site script drops redundant     run r18.
                                                                       groups, merges pairs and moves groups, and the
                                                                       count is the script's: 77 groups, 924 cells.
SP-3         medium   The 2% limit had no stage or count: 962 spares   The share is taken against the placed cells of   ``make check-targets`` in CI and the routed
                      against the 47,566 cells of the first placement  the layout, spares included, and the floorplan   target check of run r18.
                      are 2.02%.                                       check of CI applies it at the first placement
                                                                       too: 1.91% there and 1.80% routed.
SP-4         medium   A used spare flip-flop meets hold only with      No delay cell is added, since it would take the  Specification, Spare cells. No ECO uses a spare
                      0.166 ns of later capture clock (fast corner,    field over 2%. Every metal-only ECO times hold   in release 1.4.
                      one ``nand2_1`` between registers), and a metal- at the fast corner in both modes; a path that
                      only ECO cannot add a delay cell.                needs more than the group's buffer and inverter
                                                                       (about 0.1 ns) needs the base layers. The ECO
                                                                       moves ``D`` off its tie and ``RESET_B`` to a
                                                                       reset net where needed.
SP-5         medium   A fix at the far end of an SRAM channel needs up Fixes on cells more than about 140 um inside a   Specification, Spare cells.
                      to 790 um of wire to the group at the mouth and  channel are listed as needing the base layers.
                      back, which only the group's buffer drives
                      within 0.727 ns, about 2 ns for the round trip.
SP-6         medium   The reach of 140 um covers three nets in four    The reach is stated as the field's spacing, not  Specification, Spare cells.
                      and budgets only the spare's output: a wider     a timing proof. Every metal-only ECO times the
                      spread or the detour on the input net passes     transition of each net it changes against 0.727
                      0.727 ns (0.80 ns for an ``o21ai_1`` on 260 um). ns at the slow corner, and setup and hold at
                                                                       both corners.
SP-7         low      The clock figures were low: 77 clock pins alone  The load, power and buffer counts are restated.  Census of runs r17 and r18 (clock tree and
                      load the tree with 0.21 pF, the flip-flops' own                                                   repair cells).
                      clock energy adds about 0.22 mW, and the scan
                      enables need buffers that the cost left out.
SP-8         medium   Removing one group cannot make the tie-load or   The target check's self-test adds a hand-written ``make check-targets-selftest`` (``bad_spares``
                      keep-out checks fail, and may leave every point  layout that breaks each spare rule in turn (a    and the placed layout with one group removed),
                      covered.                                         ninth tie load, a spare in a channel, a port     ``census-selftest`` and ``scan-shift-selftest``.
                                                                       fence, a blockage and a halo, an open input, a
                                                                       driven gate output). The removed group is the
                                                                       one nearest the core's center, whose points no
                                                                       other group reaches.
SP-9         low      A fix register in a gated bank must hold its     Listed among the fixes that take more than one   Specification, Spare cells.
                      value while the gate is closed, so it takes the  group or need the base layers.
                      group's only multiplexer as a recirculating
                      enable, and a second such register takes the
                      next group's.
E2-1         high     The field's checks (77 complete groups, every    With the ECO's change log the target check       ``make eco2-checks``: eco2-targets and
                      input on a tie of its group, gate outputs open)  exempts the spares that the log names as used,   eco2-census on the 1.5 layout, and its
                      fail on the 1.5 layout once its cells are used,  requires every other spare to be free and every  self-tests with a log that misses a used
                      and the census counts used cells as spares.      logged connection to be in the layout, and       cell, names a free one, or logs a
                                                                       reports the free field's reach by kind. The      connection the layout lacks
                                                                       census lists used cells apart.
E2-2         high     The new register is ``spare_g27_flop``, not its  Both proofs match registers by function: the     ``make equiv-eco2`` (CI) and
                      RTL name. A check that pairs registers by name   patched RTL against its synthesized netlist,     ``equiv-eco2-layout`` with its self-test
                      could leave ``FREEZE_ALL`` free and never prove  and that netlist against the ECO database's,     (an input of the used ``a21oi`` moved:
                      its next state, so a wrong enable would pass.    with the used flip-flop's next state proved.     not equivalent); sign-off ``rtl`` on the
                                                                                                                        eco2 configuration
E2-3         medium   The RTL loads ``access_wdata[9]`` and the gates  None needed: ``access_wdata`` of the register    ``make equiv-eco2-layout``
                      a copy of ``held_wdata[9]``; if they are other   file is the bridge's ``held_wdata``, which the
                      nets, the proof fails.                           fabric launch group times with a maximum delay.
E2-4         medium   The decoded address runs about 400 um to its     The address net is driven by an ``and2_1``; the  Sign-off ``electrical`` (slew, capacitance,
                      new load, and a weak driver would pass the       ECO routes it 426 um with 7 pins, and sign-off   fanout) on the eco2 configuration;
                      transition limit on it and its five old loads.   times its transition with the other nets.        ``make eco2-paths``
E2-5         medium   A changed net that ran on ``Metal5`` in 1.4      The read function ORs into an input of the OR    Sign-off ``frozen`` (``Via4`` and every
                      loses that wiring when it is routed again, and   gate, whose output net runs on ``Metal5``; the   layer above held) on the eco2
                      the held masks change. The old read data bit 9   stage refuses a changed net with wiring on a     configuration; the stage's own check in
                      did run on ``Metal5``.                           held layer and routes on ``Metal1`` to           ``flow/eco2.tcl``
                                                                       ``Metal4`` alone.
E2-6         medium   If the masks forwarded a write, ``FREEZE_ALL``   None needed: the register loads at ``W`` from    Bench run ``floor+freeze_all``: writes
                      loaded at ``W`` would act one sample late.       the enable that loads ``k`` and the masks, which raced from ``W - 8`` to ``W + 8``
                                                                       ``beam_in`` reads in the cycle after the edge    against samples, bit-exact with the model
                                                                       that takes a sample.
E2-7         medium   Test patterns of 1.4 no longer hold: the spare   The integration notes ask for the patterns to    doc/integration.rst; ``eco2-scan-shift``
                      flip-flop captured 0 there and now captures the  be made again from the 1.5 netlist. Shift is     with the used flip-flop in chain 5
                      write path, as do ``smp_freeze`` and the read    unchanged.
                      register.
E2-8         low      The plan gave no hold, recovery or removal       ``make eco2-paths`` reports the worst setup and  ``make eco2-paths`` (run r22)
                      figure for the new paths.                        hold path through every used cell in each mode
                                                                       and corner, and hold into the used flip-flop's
                                                                       ``D``, ``SCD`` and ``RESET_B``.
E2-9         low      The multiplexer of the read data relied on the   The read data function is an ``a21oi_1`` and an  ``make equiv-eco2-layout``
                      old bit 9 being 0 whenever ``CONTROL`` is        ``inv_1`` that OR address AND ``FREEZE_ALL``
                      addressed.                                       into the read data, with no condition.
E2-10        low      The spare section's hold figures for a used      The ECO measures it: 0.420 ns into ``D`` and     ``make eco2-paths`` (run r22)
                      flip-flop (0.089 ns clock to output) are below   0.219 ns into ``SCD`` at the fast corner, and
                      the fast corner's Liberty (0.118 ns or more).    the same clock arrival as the seven other
                                                                       registers of its leaf.
BR-1         medium   The floorplan budgets skew as the SRAM lead plus The lead stays at 0.2 ns, so the budget of 0.2   ``make clock-report`` (spread and each SRAM's
                      the registers' spread, 0.2 + 0.4 ns. A lead of   ns of lead and 0.4 ns of spread holds. The       lead) and sign-off's clock check, run r26.
                      0.25 ns, as the plan first proposed, leaves 0.35 trials at 0.25 and 0.3 ns stand in the plan as
                      ns for a spread that the smaller sg13g2_buf_2    weighed and not taken.
                      leaves widen by about 0.05 ns, and the plan set
                      no limit on the spread.
BR-2         medium   With a register at the pin one                   The plan gives one delay cell a pin as the floor ``make repair-causes`` (cells per pin by class),
                      sg13g2_dlygate4sd3_1 covers an A_DIN window at   and the trials' count as the expected figure.    run r26.
                      any lead from 0.2 to 0.35 ns, so a lead gains    Pins whose register stands away from the SRAM
                      few cells, and the count the plan first expected take two cells.
                      did not follow from one cell a pin over the 426
                      pins that need one.
BR-3         medium   One clock gate per SRAM: if it also clocks the   None needed. Each SRAM's gate drives A_CLK       Sign-off's electrical and clock checks, and the
                      write-data registers, a lead taken before it     alone, so the lead moves the macro and not its   lead of each SRAM in ``make clock-report``, run
                      moves them too and gains nothing at A_DIN, and   write registers, and the gate's load is one pin. r26.
                      the gate is an X1 cell whose slew grows with its
                      load.
BR-4         medium   The plan's sums did not close: the design's own  Figures taken again from ``make census``, ``make The plan against the reports of run r25; the
                      cells were given as 40,118 against 41,030, the   repair-causes`` and ``make power-classes`` of    power-class check fails when the classes do not
                      power table left out the tie cells, and the      run r25, with the tie cells, the hold cells at   add up to the sign-off figure (self-test in CI).
                      timing repair and hold lines did not add up.     output ports and the split of timing repair.
BR-5         low      By the Liberty's energies sg13g2_buf_2 leaves    The tree takes sg13g2_buf_2 to sg13g2_buf_8 at   ``make power-classes`` on the sign-off run, run
                      under release 1.5's upper tree save about 0.25   every level, with sg13g2_buf_2 leaves. Its clock r26.
                      mW, not the 1.8 mW that the plan expected.       power was measured at 8.4 mW against 10.2 mW
                                                                       (trial O), and the plan says so.
BR-6         low      A used spare flip-flop's hold changes with the   No change: the tolerance is about 0.21 ns        The timing of used spares in any later ECO and
                      new tree, and the spare section's 0.089 ns clock against a leaf spread of about 0.05 ns, and a    its sign-off hold.
                      to output is below the Liberty's fast-corner     metal-only ECO measures the used flop's hold, as
                      0.118 ns.                                        release 1.5 did (row E2-10).
BR-7         low      The SRAM's fast Liberty is at -55 C while the    None needed: the slow corner binds the SRAM's    Sign-off hold at both corners.
                      cells' is at -40 C.                              hold (1.05 ns against 0.41 ns).
BR-8         low      Delay cells alone make hold steps coarse: a      No change: the routed stage repairs hold first   Sign-off setup in every mode and corner, run
                      sg13g2_dlygate4sd1_1 costs 0.28 ns of setup for  and setup last, and repeats until setup keeps    r26.
                      0.13 ns of fast-corner hold, which can take a    0.2 ns.
                      path under the 0.2 ns setup margin.
SG-1         medium   The spare reach follows from a transition limit  The field keeps 77 groups and 140 um, since one  ``make spare-reach`` at both periods (121 um at
                      of a tenth of the period. At 6.666 ns that is    layout serves both grades. The Spare cells       6.666 ns, 146 um at 7.272 ns), run r30; the
                      0.667 ns, which sg13g2_o21ai_1 reaches at 204    section gives the 150 MHz reach, the kinds that  transitions of every net that a metal-only ECO
                      um, so a group may stand only about 120 um from  reach further, the group's buffer for longer     changes, against 0.667 ns.
                      the fix, and the plan did not mention the        wires, and the 0.667 ns limit for a metal-only
                      spares.                                          ECO.
SG-2         medium   The routed stage repeats until setup keeps 0.2   None needed in the flow: its rounds judge the    Sign-off setup at 6.666 ns and the flow's round
                      ns, and sign-off's +0.190 ns on P0 is below it,  flow's own figure, +0.259 ns on P0, which met    count, run r30; the grade's setup target of +0.1
                      so the plan's condition looked unmet, and the    0.2 ns after one round. The plan now gives both  ns.
                      plan gave no setup target of its own.            figures and the grade's target of +0.1 ns, which
                                                                       leaves room for a metal-only ECO.
SG-3         low      The expected cells did not add up: the design's  The plan gives the design's own cells of both    ``make census`` of run r30 against the plan.
                      own cells were not given, and 41,030 plus the    layouts (41,701 and 42,165). Synthesis runs at
                      back end's classes fell 1,135 short of 50,682.   6.666 ns and maps 466 logic cells more.
SG-4         low      Targets changed without reasons, and the 137.5   The table states which targets are the grade's   Both configurations' sign-off runs and the
                      MHz grade's figures were missing.                and which stay open from release 1.6, and the    README's columns for both grades, run r30.
                                                                       137.5 MHz grade's figures are given.
SG-5         low      Current density and IR drop expected below 1.6's Measured on the new layout, per rail (0.33% and  Sign-off's ir check and ``make current-density``
                      although the current rises by 8.9%.              0.31%, 44% and 40%). The worst segments are not  at the 150 MHz workload, run r30.
                                                                       release 1.6's, so the figures do not scale.
SG-6         low      The measured path groups add up to 309 endpoints The specification and run r28 give both counts:  ``make path-groups`` excerpt in run r28.
                      and -36.9 ns, against 308 and -36.7 ns.          the script's 309 holds one endpoint at -0.0004
                                                                       ns, which sign-off rounds to zero.
SG-7         low      "In both modes" read as ``clk`` at 6.666 ns in   Reworded: the bounds take the core period in     Sign-off's sdc and slack checks in ``shift``;
                      ``shift``, against the clock table's 40 ns.      both modes, and the ``shift`` clocks stay at 40  the hand-off constraint check of each grade,
                                                                       ns.                                              which holds every bound to the grade's period.
SG-8         low      The plan relied on the registers' spread and the Rows for both added. The spread of 0.398 ns      ``make clock-report`` (spread and each SRAM's
                      SRAM lead without giving them, and P0's spread   keeps the 0.4 ns budget of BR-1 by 0.002 ns. A   lead), run r30; a used spare's hold in any later
                      is 0.398 ns against 0.4 ns.                      used spare flip-flop fed from another leaf takes ECO, as in row BR-6.
                                                                       its hold from the group's buffer.
SG-9         low      The kit's fast SRAM view is at -55 C, the cells' None needed, as in row BR-7: the slow corner     Sign-off hold at both corners, run r30.
                      at -40 C, so the SRAM hold figures rest on a     binds the SRAM's hold. The plan says which view
                      colder model.                                    the fast figures rest on.
D8-1         high     At frame phase 7 the weight pair of a sample S   The RTL takes the fill count from the pin        make port-schedule (register replay at all 12
                      starts at its cycle 2 (F + 9, 10), and the       register into a register of its own one edge     phases); the bench's run sram512 (every phase
                      reread of the update B started at F - 12 lands   after word 0 lands, and from the pin register    under 12-cycle traffic, channels of differing
                      at F + 13 and 14. A fill count taken from the    itself when that edge is the record's. The       fill); the locked runs on the derivative.
                      first-word register at S's edge 8 (F + 15) would specification now says so, and make port-
                      be B's channel's.                                schedule replays every read at every phase and
                                                                       checks what each consumer takes.
D8-2         high     The locked bench's run init races samples        None in the design: the sweep of 512 words is    signoff/pending (rfi_slice_sram512:bench); the
                      against the base's sweep end (W + 265). The      the derivative's requirement, and the bench and  bench's run sram512, seen to fail on the base.
                      derivative sweeps 512 words and grants from W +  case are locked. The difference stands in the
                      523, so that run fails and the derivative cannot interface description and in signoff/pending,
                      reach SIGNOFF PASS.                              and the derivative's own run checks its sweep
                                                                       end at W + 523.
D8-3         medium   The read-path budget used 6.42 to 6.59 ns, a     The specification gives the corrected budget.    Lag trials on the routed layout (run r33); sign-
                      setup of 0.33 ns and an SRAM lead over the       The flow hangs each SRAM's pin-register gate on  off setup with 5% derates and the clock report
                      registers' mean as the gain. The Liberty gives   the SRAM's own clock branch and delays it there, (run r34).
                      6.31 to 6.56 ns and 0.28 to 0.36 ns, and the     with the SRAM lead kept at the base's 0.2 ns. A
                      path gains only the pin registers' lag behind    lag of 0.45 ns gave a skew of 0.674 ns on the
                      their own SRAM clock, less the derates on both   routed layout, so the derivative asks 0.30 ns on
                      branches, about +0.06 ns with a 0.35 ns lag.     the tree's estimates (0.36 to 0.46 ns routed):
                                                                       read paths +0.19 ns and more, skew 0.545 ns.
D8-4         medium   The products of cycle 4 take P17 and the taps    The specification names the path. It is judged   Worst paths at placement and global route (runs
                      straight from the pin registers, a path from the at the first placement, before the floorplan is  r32 and r33); sign-off setup (run r34).
                      matrix SRAMs' pin strip to the lanes in one      fixed.
                      cycle, which the base avoids at 8 lanes and
                      which the plan did not budget.
D8-5         low      The plan said that INIT cancels what it cancels  The specification states the rule (writes loaded The bench's run sram512 (INIT at W + 1 = F + 5
                      in the base, but the derivative keeps some       at W + 1 or earlier are kept), the writes it     to 8, 29 to 32, 33 to 36, counters read after
                      writes that the base drops (the history at F + 6 keeps, and why none can be seen at the ports.    each); the locked run init up to its sweep race.
                      and 7, the weights at F + 30 and 31).            NEGALPHA and FLOORED count with the matrix's
                                                                       word 1 at F + 35, as in the base.
D8-6         low      The plan expected a lower IR drop because the    The claim is dropped. The specification gives    Sign-off IR drop and current density per rail
                      same current flows on a smaller core, but the    the SRAM power, the straps of the new width, and (run r34).
                      SRAMs take about a third more power (68.9        leaves the drop to the sign-off run per rail.
                      against 49.6 pJ a read), each on fewer straps.
D8-7         low      Figures of the plan were off: 139 signal nets    Corrected in the specification and the interface None needed.
                      (140 with nine address bits), 600,406 um2 of     description.
                      SRAM (600,410), an east margin of 10.08 um
                      (10.14), and the interface's free cycles of the
                      output path, which are an adjacent pair.
D8-8         low      The plan did not say that the changes of the     The specification states that they apply only    Base flow at head against run r30's final DEF
                      derivative leave the base alone.                 under RFI_SRAM512 and the derivative's settings. checksum (run r34).
                                                                       The base's layout is rebuilt from this RTL and
                                                                       compared with release 1.7's final DEF.
D8-9         low      Word 0 of the weights is written at F + 30,      The specification gives the order (W0 at F + 28, Locked runs and the run sram512 on the
                      which holds only if W1 is formed by F + 29.      W1 at 29, W2 at 30) that the lane schedule       derivative.
                                                                       fixes, and the bench compares every stored
                                                                       weight through the outputs.
============ ======== ================================================ ================================================ ================================================

Rows PW-1 and PW-2 come from the review of the derivative's power
changes (the specification, Derivative on four 512x64 SRAMs, Power), by
a reader who had only the requirements, the specification, the
interface description and the changed RTL, after the RTL was written
and before the layout that is signed off was built. The reader ran the
old and new ``clean_out`` and gap flags side by side on random traffic
with asynchronous resets (200,000 and 400,000 cycles, also on a
gate-level stand-in started from unknown states) without a mismatch,
found the gated clocks free of glitches, every bit on its gate's scan
enable, the base's preprocessed text unchanged, and estimated a saving
of about 3.5 mW by the typical Liberty.

============ ======== ================================================ ================================================ ================================================
Case         Severity Failing case                                     Fix                                              Covered by
============ ======== ================================================ ================================================ ================================================
PW-1         medium   The gates' enables cannot be seen at the ports.  None in the design. The sign-off run's power     Sign-off power of the derivative (run r36);
                      An entry's gate without ``smp_valid``, a bank's  check judges the saving, and the equivalent      doc/verification.rst lists the equivalent
                      gate opened in every cycle, or another reset     mutants are listed as such in the verification   mutants and the weakness.
                      value or direction of the slot gave no mismatch  description. A bench check that counts edges on
                      in 200,000 to 400,000 cycles, and a bank gate    each gated clock would read inside the design,
                      opened in every cycle would lose about 1.1 mW    like the schedule monitor, and is not added.
                      unseen by any bench.
PW-2         low      Rule A7 leaves the gap flags ungated, and the    The derivative's Power subsection states the     docutils check of the specification.
                      derivative's section did not list the change.    changes, the 50 gates and the saving, and that
                                                                       A7's exception holds for the base alone.
============ ======== ================================================ ================================================ ================================================

Rows SW-1 to SW-3 come from the review of the derivative's
initialization at the base's cycles (the specification, Derivative on
four 512x64 SRAMs, Sweep), by a reader who had only the requirements,
that section with the sections of the specification that it builds on,
and the interface description, before the RTL was written. The reader
worked every consumer of a channel's state before its first write-back
with three channels in flight, ``INIT`` at every frame phase against
kept, cut and cancelled write pairs (the sweep's loads at W + 10 to
W + 265 after every kept write), a second ``INIT`` during the sweep, a
core reset in each frame slot, the first sample after the sweep of
channel 0 and of channel 255 (its reads from W + 267, after the write
at W + 266), scan, the substitution paths (about 3.8 ns of slack by
estimate), the cells (about 205) and the counters, and found them sound
apart from the rows below. The change removes the difference at the
ports that row D8-2 left, and the locked run ``init`` passes on the
derivative.

============ ======== ================================================ ================================================ ================================================
Case         Severity Failing case                                     Fix                                              Covered by
============ ======== ================================================ ================================================ ================================================
SW-1         medium   A sample that is not updated writes its matrix   The specification states that such a sample      Hand mutants sram512_final_not_updated and
                      back. Had that write gone through the final      writes the old P exactly as taken at F + 24. Its sram512_floor_not_updated; the case sram512 with
                      matrix, a FLOOR above DELTA (0x180000 against    write-data registers load the final matrix only  FLOOR above DELTA after a sweep and on a frozen
                      0x100000) would raise the diagonal of a fresh    for an updated sample, and FLOORED counts only   channel; runs r38 and r39.
                      channel at its first four samples, and the fifth those.
                      would update from 0x3000 in place of 0x2000 in
                      P17.
SW-2         high     The SRAM power in the specification (8.83 mW) is None in the design. The figure is the sign-off   Sign-off power of the derivative with the by-
                      half of a sum of the kit's typical access        run's own power analysis at the workload's       class table against release 1.8 (runs r38 and
                      energies over 24 accesses a sample at 10.0 MS/s  activity, not a sum of energies. The extra       r39).
                      (17.42 mW), so the headroom for the extra matrix accesses come only from samples that are not
                      accesses is not shown.                           updated, and the sign-off run measures the
                                                                       change against release 1.8.
SW-3         low      The reasons for rejecting the other candidates   Reasons restated in the specification: the cost  docutils check of the specification.
                      no longer held. With every sample writing its    in cells and clocked bits, and that the frontier
                      matrix, one flag per channel read at the two     sweep gains nothing.
                      second reads would do (about 430 to 770 cells),
                      and a frontier sweep has nothing to skip while
                      grants wait for W + 265.
SW-4         medium   A marked matrix written back by a sample that is The specification says both counters count at    Hand mutant sram512_floor_not_updated; the case
                      not updated goes through the write path at F +   the word-1 write of an updated sample only.      sram512 with FLOOR above DELTA after a sweep,
                      35, where NEGALPHA and FLOORED count. With FLOOR FLOORED's enable carries the update bit, and     counters read; make xcheck-rtl on the
                      above DELTA, or a negative alpha from stale      NEGALPHA's flag is set only for a record that    derivative; run r40.
                      taps, an enable without the update bit would     the lanes update.
                      count it, and in four-state simulation after
                      power-up make both counters unknown.
SW-5         low      Text left from before the refinement: the port   Table rows and text corrected: every granted     The assertion that an updated sample's state
                      table gave the matrix write to every granted     sample reads the pair at F and F + 1, the mark   read finds both words written; hand mutants
                      sample, the state read did not say that every    is noted at F + 4 for that record, and the       sram512_matrix_updated_only and
                      sample reads the matrix pair, and the mark was   matrix is read and written again for updated     sram512_mark_word0; the case sram512 with first
                      said to be read only for write data. RTL that    samples and marked matrices.                     samples 64 cycles apart.
                      skipped the state read of a sample that is not
                      updated would never see the mark, and the first
                      update would take P17 from a stale word 0.
============ ======== ================================================ ================================================ ================================================

Rows SW-4 and SW-5 come from a second review by another reader with the
same documents, of the refinement that run r39 led to: a sample that is
not updated reads and writes its matrix again only when its state read
found the mark. The RTL of the refinement was written before this
review, and its findings were fixed in the specification and checked
against the RTL. The reader worked the first sample after a sweep at
spacings of 12, 13, 14 and 64 cycles (the mark seen at F + 4, the
matrix rewritten at F + 35 and 36, before the channel's next state read
at t + 73 or later), ``INIT`` and a core reset at every offset of that
update, fills reaching 4 under the masks, and the port schedule, and
found no stale word 0 that a later update could take.


Changes after the review
------------------------

The specification departs from the plan in three places, and each was
read again against the cases above.

* The update uses three-product complex multiplications with 17-bit
  operands throughout, so it needs 60 products. At 9 or 10 lanes the
  extra lanes would stand idle, because the frame cannot be shorter than
  12 cycles, so the RTL elaborates 6, 7 or 8 lanes.
* The 64-cycle window of the contract replaces "in flight or waiting".
  It depends on arrival times alone, so it is the same in the model and
  the RTL whatever the frame phase.
* The block is larger than planned. At the first synthesis the full
  RTL came to 67,900 cells against 33,000, and after the sum tree was
  restructured to 58,500. The size record of the frozen RTL (run r03)
  gives 58,472 cells with every module kept. The lanes are on plan
  (14,029 cells). The excess lies in the accumulators and post-adders of
  the sum tree and the crossbar (21,838 against 6,500), the reciprocal,
  steering with its two coefficient banks, the sine tables and the port
  units (14,866 against 7,000), and the 512 mask bits, counters and SRAM
  write data of control (7,739 against 5,500), none of which scale with
  ``LANES``. Seven lanes would save 218 placed cells, since the sum tree
  then uses all its accumulators, and six lanes 5,002 (7.8%) while
  serving 192 channels, so ``LANES`` stays at 8 and the planned size is
  corrected to the measured count instead. Placement adds about 7,500
  repair buffers, most of them for the Liberty's fanout limit of 8, and
  the clock trees and hold cells follow. With shared tie cells the
  routed block has 66,563 placed cells (run r04), still twice the
  requirement's figure and just above the ceiling of 66,000 cells that
  the locked limits name, while the sign-off size check (at most 1.5
  times that after synthesis) passes. The miss stays listed in the
  sign-off pending file.

The area plan for release 1.1 was built with four departures from it,
each read again against the rows above.

* A5 was built as one table of sine and cosine over the first eighth of
  the wave, in place of one quarter-wave table read twice. It saves as
  much (1,195 to 559 cells), and every output of steering stays as it
  was for every sample, so the invariant that AR-5 asked for is not
  needed.
* A1 writes its shared product with the multiply operator, because the
  equivalence check of the placed netlist gave no answer on the Booth
  rows within 30 minutes (run r07). It costs about 650 placed cells.
* A7 leaves the sum tree's T, quotient and filter registers, the
  reciprocal's stages and the sweep address on their enables. Their
  gates saved about 550 cells in trials, but the sum tree's gave no
  answer in the equivalence check, and the formal proofs of 1.0's
  mutants and the reciprocal's sweep bench read these modules on a
  single clock.
* B2 was taken back. The sign-off run on the 1.1 freeze (run r08)
  failed its electrical check with 197 ports that meet logic with no
  buffer between them, so every port is buffered again, as in 1.0.

The functional ECO of release 1.3 (the specification, Functional ECO of
release 1.3) adds the ``FLOORED`` counter. Its function changes nothing
beyond the register file and the event path: ``sum_tree`` gains three
floor flags taken from the floor comparison it already made,
``update_seq`` gains one register beside ``neg_alpha_event``, and
``reg_file`` gains the counter and word 0x010, which was unmapped. In the
layout the read path of that word is patched in front of the bridge's
held read data and error bit, the 33 new registers join the scan chains
within their 2% balance, and six new leaf buffers clock them from nets
one level above the existing leaves. No plan, budget or interface of the
reviewed design changes, so the ECO has no row of its own. The faults
met in building it are in run r14.
