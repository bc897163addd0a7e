Verification
============

The slice is verified against a bit-exact reference model
(``model/rfi_model.py``) that is written from the specification and the
interface description alone. The model generates the command streams and
the expected outputs in ``tests/cases``, and the self-checking testbench
(``tb/rfi_slice_tb.sv``) drives them into ``rfi_slice`` and compares every
cleaned output, every register read and the beamlet bus bit for bit.

You run the bench with ``make bench`` (Verilator), ``make bench-sim4``
(the four-state simulator) and ``make bench-lanes6`` (the design built
with six lanes). ``make bench-cases`` regenerates the cases from the
model.

Runs
----

Every run checks the latency of 20 cycles for every sample and the beamlet
bus in every cycle, and ends with ``BENCH PASS`` or ``BENCH FAIL``. After
``rst_n`` rises, ``beamlet_out`` must be 0 up to the fourth ``clk`` edge
(the second in test mode) and must follow ``beamlet_in`` from that edge
on. A watchdog ends a run that stops making progress.

Some cases race a register write against samples. The bench computes the
core edge ``W`` of the write from the bridge timing that the interface
description gives and from its own clock phases, starts the transfer at
the ``hclk`` edge that puts ``W`` where the case asks (at least a lead
ahead, and for ``INIT`` at a chosen phase of the update frame), and
drives each raced sample at its stated offset from ``W``. At the ``hclk``
edge that ends the first data-phase cycle it checks that the plan still
holds. A run with raced writes fails unless at least one raced sample is
read by the core in the cycle of its write (offset -1), and it prints how
many were.

================ ================================================================ ======================
Run              What it shows                                                    Cases covered
================ ================================================================ ======================
``workload``     256 channels converging on steered carriers, 12 cycles apart,    DR-1, throughput
                 then 13 and 14; a bank swap in flight and a skipped swap. Prints
                 the throughput, channel and latency figures and gives the
                 activity for power
``arrivals``     Arrivals 12, 13, 14 and irregular cycles apart, coarse delay     DR-1
                 0, 1 and 2
``contract``     Too-close and same-channel samples, gap flags, bypass and        DR-2, SR-4
                 freeze masks on odd and even channels, all flagged and
                 counted. Spacing edge (``II`` - 1 refused, ``II`` granted)
                 and window edge (63 refused, 64 granted) on channels with a
                 full history, the window edge at five phases of the grant
                 sequence. A bypass or freeze mask set and cleared at every
                 edge from ``W`` - 8 to ``W`` + 8 around a sample of its
                 channel
``core_reset``   Core reset in traffic, east port cleared within the cycle in     DR-4, resets
                 which the reset asserts, ERROR while resetting and sweeping,
                 an access in the first cycle after the sweep, reset at 12
                 phases of a read and of a write (ERROR when the response
                 comes after the second ``hclk`` edge that follows the reset,
                 the normal response before it), a reset and sweep in test
                 mode that leave every SRAM word as it was
``fabric_reset`` Fabric reset in traffic, a write in the first ``hclk`` cycle     DR-3, DR-4, resets
                 after it read back, reset at several phases of a read and a
                 write
``banks``        Epoch strobes during partial bank writes, two strobes in one     DR-6, SR-1
                 spectrum, two epochs with one commit, writes to the active
                 bank. A commit, a coefficient write and a commit of the bank
                 being swapped in, each at every edge from ``W`` - 8 to
                 ``W`` + 8 around a start-of-spectrum sample with the strobe
``ceiling``      Zero reference until the matrix ceiling, then a returning        DR-5
                 carrier. Random references that leave P indefinite, then a
                 zero reference until off-diagonal terms saturate at both ends
``negalpha``     Strong constant reference giving a negative quadratic form       SR-3
``registers``    Reset values, read-back (``DELTA`` and ``FLOOR`` also with bits  AHB
                 31:23 set), every ERROR rule, sizes, transfer types, wait
                 states
``init``         ``INIT`` at several frame phases under traffic and during a      SR-2, SR-5
                 sweep, beamlet unchanged, one output for every sample. 144
                 ``INIT`` commands raced against four negative-alpha updates
                 each, at all 12 arrival phases in the frame and every stage
                 from 10 cycles before the frame boundary to 37 after it,
                 ``NEGALPHA`` read after each sweep. All 256 channels after
                 the last sweep
``forgetting``   ``k`` of 15 and 4, saturation of weights, error and gain,        arithmetic limits
                 diagonal floor, rotation overflow, first updates at values of
                 ``m`` where ``y0 dl`` lies within ``y0`` of a multiple of 2^25.
                 ``INIT`` after ``DELTA`` written with bit 23 set, ``FLOOR`` of
                 2^22 and above acting on the diagonal
``lanes6``       Six-lane build: 192 channels 16 cycles apart, then a             DR-2
                 256-channel stream 13 cycles apart, spacing edge 15 and 16,
                 window edge 63 and 64 (``make bench-lanes6``)
================ ================================================================ ======================

Figures
-------

The workload run prints ``FIGURE update_cycles``, ``FIGURE channels`` and
``FIGURE clean_latency_cycles``, measured over its sustained part, and
the cancellation of the carrier in dB. The ceiling run prints the number
of samples that the returning carrier takes to be cancelled by 40 dB
again. The last values are in the README's table of results.

The eleven runs take 1.9 s together by ``make bench`` and 1.73 s by the
sign-off bench check (``rtl_simulation_s`` of ``signoff run
signoff/rfi_slice.toml -j 4 --only design,bench``), both in Verilator.
You get the mutant and coverage figures with ``signoff run
signoff/rfi_slice.toml -j 4 --only mutants`` (add ``--seed N`` for
another draw) and ``--only coverage``. The bars are 26 of 30 mutants
over all modules, 14 of 20 in control logic and 90% of lines and
branches. Before the window, reset, test-mode and reciprocal cases were
added, the first draw caught 26 of 30 and 19 of 20 on the RTL of that
time.

The table gives the draws on the RTL with the 23-bit ``DELTA`` and
``FLOOR``, before and after the raced writes, the ``INIT`` race and the
matrix saturation case were added, with the time of the later run. The
draw follows the RTL text, so it differs from the draws on the RTL
before that change. The draw without ``--seed`` is not the one that
``--seed 1`` gives, and seed 1 was run only after the additions.

=================== ================ ================ ================ ================ ==========
Draw                All, before      All, after       Control, before  Control, after   Time
=================== ================ ================ ================ ================ ==========
Default             28 of 30         28 of 30         20 of 20         20 of 20         102 s
Seed 1              not run          30 of 30         not run          20 of 20         99 s
Seed 2              27 of 30         27 of 30         19 of 20         19 of 20         195 s
Seed 3              29 of 30         30 of 30         17 of 20         17 of 20         194 s
Seed 4              28 of 30         28 of 30         19 of 20         19 of 20         168 s
=================== ================ ================ ================ ================ ==========

The mutant that seed 3 gained is ``cancel`` of ``update_seq`` stuck at 0,
caught by the ``init`` run. The survivors of these draws are the two
analysed below under the known limits and mutants on the list of those
judged equivalent.

Coverage reaches 902 of 902 lines and 378 of 378 branches (100%) in
14 s, with the clamp of ``y1`` excluded in ``signoff/rfi_slice.toml``
for the reason given under the known limits. Before the saturation case
and the exclusion it reached 899 of 907 lines (99.1%) and 377 of 381
branches (99.0%).

Checks in the RTL
-----------------

``update_seq`` carries an immediate assertion that no lane and no SRAM
port is booked twice in a cycle. It fails any simulation, the bench's
included, in which that happens.

Known limits
------------

* The raced cases place a write by the bridge timing that the interface
  description states, not by the core's write strobe. The sign-off bench
  may not reach inside ``dut``, and its gate-level runs have a flat
  netlist in which that strobe has no name. The cases therefore also hold
  the bridge to its stated latency, and a late first synchronizer stage,
  which only silicon shows, is not simulated.
* The ``INIT`` race sees a cancelled update only through ``NEGALPHA`` and
  through the outputs after the sweep. It checks the stored words of the
  six channels that it uses by their outputs after each sweep and of all
  256 channels after the last sweep, and never reads an SRAM word
  directly. Two narrower forms of the never-cancel mutant, applied by
  hand, pass every run and change no output. With ``cancel`` taken out of
  the start condition alone, a start at ``W + 1`` is dropped by the same
  edge that clears the records, so only an extra read remains. With it
  taken out of the set condition of ``pending`` alone, a sample granted
  at ``W`` or earlier sets ``pending`` during the sweep, which clears it
  again in the next cycle and blocks every start until the sweep ends.
* These surviving mutants are judged equivalent, without a proof:

  - ``recent[n].live`` of ``beam_in`` without its reset. After a core
    reset the entry expires within 63 cycles, and the sweep refuses every
    sample for 258.
  - The clock of an SRAM macro inverted. The macro acts half a cycle
    early, and no access of the ``pmat`` SRAMs follows a read in the next
    cycle, so the pin register takes the same data.
  - A pin register's clock gate enabled in every cycle (test enable
    inverted, or ``read_pending`` also set by writes). The macro model
    changes ``A_DOUT`` only on a read.
  - ``hist_en`` stuck at 1. The extra reads repeat the last address, and
    their data reach the pin register only after the capture of the read
    before them.
  - Bit 2 of the sweep's drain count stuck at 0, which shortens the drain
    from 8 to 4 cycles. The sweep still starts after the last output path
    read of a sample granted before the command.
  - ``ports_busy`` stuck at 0 in the output path's read issue, and
    ``og[2]`` stuck at 1 in its read request. An extra read either loses
    the port to the update or reads the word of the same channel, and the
    capture of the last read is the one used.
  - The load condition of ``d_q`` in ``sum_tree`` inverted. The
    astronomy sample that it copies holds until the next granted sample,
    at least ``II`` cycles later, which is after its use.
  - The sweep's write strobe lost on the history SRAM. A channel is
    filtered only after four new samples have replaced every word of its
    history.
  - A constant in the clamp of ``y1``. The clamp cannot act for a
    non-negative alpha (see below), and for a negative alpha ``y1`` is
    not used.
  - The load condition of ``ahb_rdata`` stuck at 1 while a core transfer
    waits. ``ahb_rdata`` then changes during wait states, where AHB-Lite
    gives it no meaning.
  - Three mutants of the bridge (the acknowledge guard when a request is
    launched, and the arming logic in two places), found by earlier hand
    probes, are judged equivalent at the specified clock ratio.

* Two survivors of the draws with seeds 3 and 4 are equivalent, by the
  proofs below. Applied by hand, each passes every run.

  - A lane's operand register loading in every cycle (seed 3, number
    107, ``reg_a`` of ``g_lane[3]``, update lane 1). The pair's clock
    gate is open at an issue and at the two edges after it, so a read
    three cycles after an issue takes the product register loaded two
    edges after the issue, which comes from the operands loaded at the
    issue itself. Every read of an update lane's product comes three
    cycles after an issue on the same lane: the accumulators by their entries in ``update_schedule.vh`` (72 reads at
    8 lanes, each checked against the lane's issue table by a short
    script over the tables, which is not kept) and the gain
    finishers at the offset that copies ``k17``. No operand at 8 lanes
    takes ``k17`` straight from a finisher. An operand register
    reloaded at any other edge is therefore never read.
  - A slot constant of an accumulator enable in ``sum_tree`` (seed 4,
    number 2, slot 9 of accumulator 1 read as slot 11). Its entry at
    offset 9 only holds the accumulator (no lanes, added to the held
    value), so leaving it out at slot 9 keeps the held value. At slot 11
    accumulator 1 has no entry of its own, and repeating the hold there
    keeps the held value too. Its sum is read only by the merges at
    offsets 10 and 28 to 30, and the only operands at slot 11, the
    ``alpha`` products, take ``pi17`` from the copy made at offset 10. No
    read sees the changed sum in slots 9 and 11.

* The clamp of ``y1`` in ``reciprocal`` cannot act, and its two branches
  are excluded from coverage. ``y1`` depends on ``v`` only through the
  17-bit mantissa ``m``, which takes bits ``27 + lead`` down of ``v``.
  ``make reciprocal-sweep`` drives all 131,072 values of ``m`` through
  ``reciprocal`` (``tb/reciprocal_sweep_tb.sv``) and watches
  ``y_scaled`` at the last stage: it runs from 65,536 to 131,071, so
  neither ``y_scaled[18]`` nor ``y_scaled[17]`` is ever set. Its
  self-test holds the sweep to 2^16, which every mantissa breaks. Both
  run in CI.
  This covers the ``v`` of a negative alpha too, where ``m`` falls below
  2^16 for an alpha between -(2^28 - 2^(28-k)) and -(2^27 - 2^(28-k)).
  Such alphas are reachable: a search with the model over random
  references reached about -5.4 x 10^9.
* The saturation of the matrix terms (``sat24`` in ``sum_tree``) acts
  only on off-diagonal terms (see the specification, RLS update), and
  only after P has become indefinite. The ``ceiling`` run reaches it at
  both ends (243 times high and 204 times low, as the model counts),
  with random references whose seed was picked by a search.
