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
model, and ``make bench-cases-check`` holds the committed cases to it.
Two benches of their own, ``make bench-alpha`` and ``make
bench-control``, cover what the main bench cannot reach, and ``make
hand-mutants`` runs the bench on the hand-written mutants of
``FREEZE_ALL``.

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
                 phases of a read and of a write (ERROR when the reset
                 asserts before the first ``hclk`` edge after ``W``, the
                 normal response when it asserts later), a core read
                 chained to one that the reset cut, a read of ``k`` = 15
                 with the reset at every edge up to its answer, a reset and
                 sweep in test mode that leave every SRAM word as it was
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
                 states, core reads after ``ID`` with ``ahb_rdata`` held
                 through the wait states
``init``         ``INIT`` at several frame phases under traffic and during a      SR-2, SR-5
                 sweep, beamlet unchanged, one output for every sample. 144
                 ``INIT`` commands raced against four negative-alpha updates
                 each, at all 12 arrival phases in the frame and every stage
                 from 10 cycles before the frame boundary to 37 after it,
                 ``NEGALPHA`` read after each sweep. All 256 channels after
                 the last sweep. A sample at every edge from ``W`` + 259 to
                 ``W`` + 270 after ``INIT``, ``REFUSED`` read after each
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

The figures above were taken on the RTL of release 1.0. The RTL of
release 1.1 (the specification's area plan) was judged with the same
locked bench: every change passed the eleven runs and the 6-lane bench,
and the sign-off run of the 1.1 freeze (run r08) gives the mutant and
coverage figures of that RTL. Its default draw left one survivor that a
test can catch, a bit of the lambda constant in ``reciprocal`` stuck at
0, which counts a zero alpha at k = 15 as negative. No run of the
locked bench uses k = 15 with a zero reference, so a bench of its own,
``tb/rfi_slice_alpha_tb.sv`` (``make bench-alpha``, listed under
``[[extra_bench]]``), fills 16 channels with a zero reference at k = 15,
checks every cleaned output against the astronomy sample and reads
``SAMPLES``, ``REFUSED`` and ``NEGALPHA``. It fails with ``NEGALPHA`` at
32 on that mutant. An extra bench does not count at a release, so the
release run judges the mutants with the locked bench alone.

The analyses of single mutants below name the 1.0 RTL. Where release 1.1
rewrote the code (the lanes' operand registers, the sum tree's
accumulators, the reciprocal) the mutant no longer exists in that form.
The formal proofs still apply their patches to the current RTL and give
the same verdicts, with the clock gate wrapper read and ``multiclock``
on where a gated register lies in the proof.

The FLOORED counter
-------------------

Release 1.3 added ``FLOORED`` as an ECO whose test changes were a patch
on the locked bench. From release 1.4 that patch is part of the locked
testbench: the bench takes a plusarg ``+cases=DIR`` for the folder of
the case files and prints ``FIGURE floored_updates N`` at the end of a
passing ``floor`` run, where ``N`` is the last ``FLOORED`` value read
over AHB. The model counts floored updates and reads them at 0x040, and
the case generator writes the ``floor`` case and a ``registers`` case in
which 0x040 is a read-only register (0x044 takes its place among the
unmapped addresses). ``make bench-cases-check``, in CI, regenerates
every case in a scratch copy and holds the committed ones to it. The
four-state check of unknown outputs (``tb/xcheck_tb.sv``) reads
``FLOORED`` at 0x040 (0 after the sweep) and takes 0x044 as its
unmapped address.

================ ================================================================ ======================
Run              What it shows                                                    Cases covered
================ ================================================================ ======================
``floor``        ``FLOOR`` between reference levels that jump by factors of ten,  ``FLOORED``
                 so that updates raise each single diagonal term, each pair, all
                 three or none, and one keeps a term equal to ``FLOOR``. A
                 frozen and a bypassed channel, ``FLOORED`` read every four
                 rounds and once while samples flow, writes to it refused, the
                 count taken past 2^11. ``DELTA`` below ``FLOOR`` up to negative
                 alphas. ``INIT`` at ``W`` raced against floored updates. A core
                 reset with a floored update in flight, ``FLOORED`` read in the
                 first ``hclk`` cycle after it (ERROR), then 0 after the sweep
================ ================================================================ ======================

Every read of ``FLOORED`` is checked exactly against the model (77
reads). In the first part 352 of 552 updates raise a term (term 0, 1 or
2 alone 59, 51 and 52 times, two terms 41, 46 and 34 times, all three 69
times), one keeps a term equal to ``FLOOR`` and is not counted, and 21
samples of the frozen and bypassed channels would have floored without
their masks. The count then passes 2^11 (2,180), so bits 0 to 11 of the
counter are each read set. All four negative-alpha updates of the run
had their three terms below ``FLOOR``, so counting a stopped update fails
the run. Of 16 floored updates raced against ``INIT``, the 2 written back
at ``W + 1`` are counted and the 14 cancelled ones are not. The run
prints ``FIGURE floored_updates 22``, which the locked limits hold to at
least 1 (``bench_floored_updates``). It fails at its first read of
``FLOORED`` on the RTL of release 1.2, in Verilator and in the four-state
simulator, and so does the regenerated ``registers`` case. The 12 runs
took 2.95 s in the sign-off bench check of release 1.3. The alpha bench
and the 6-lane bench pass on the RTL with the counter.

Eight changes of the counter's own lines, applied by hand in release
1.3, were each caught
by the ``floor`` run: the negative-alpha term left out of
``floor_event``, the write-back term left out, each of the three floor
flags never set, the counter's reset lost, 0x040 writable, and negative
alphas counted. In the sign-off of release 1.3 the default draw catches 29 of 30 over all modules (28 with
the main bench alone, one only by the alpha bench) and 20 of 20 in
control logic, and coverage reaches 841 of 841 lines and 331 of 331
branches. The default draw places no mutant in the changed lines. Draws
with seeds 1 to 4 did: ``floored[10]`` stuck at 0 survived a first
version of the ``floor`` case, which stopped at a count of 373, and the
count phase past 2^11 now catches it.

Bits 12 to 31 of the counter are out of reach of any simulation, so a
property check stands in for them (``formal/floored_count``, in ``make
proofs``). On ``reg_file`` with the core reset held off and the counter
starting from any value, it checks that two reads of ``FLOORED`` one
``clk`` cycle apart differ by exactly the floor event of that cycle,
whatever was written to 0x040 meanwhile, and that 0x040 accepts reads
and refuses writes. Because the start state is free, a check of six
solver steps covers every count (1 s in ``make proofs``). The same check
on a copy of the RTL with bit 26 of the count held at 0 (the mutant of
the seed-3 draw, ``tests/cases/mutants/floored_bit26.patch``) must give
a counterexample, and does in 1 s in ``make proofs-selftest``.

The draw with seed 2 left a mutant in the floor itself: bit 20 of the
negative saturation value ``24'h800000`` inverted where the diagonal
terms are saturated. A saturated diagonal term is negative either way
and so below any ``FLOOR``, which replaces it. ``make proofs`` proves
this (``formal/sum_tree_floor``, patch
``tests/cases/mutants/sum_tree_floor_const.patch``). The script first
checks that the block which saturates and floors the written terms
drives nothing in ``sum_tree`` but the outputs ``p_final`` and
``floored``, then cuts the block's input free and shows that both units
give the same terms and flags for every quotient and floor (5 s). The
same inversion on the off-diagonal terms, which are written as they are,
gives a counterexample in 3 s in ``make proofs-selftest``.

The netlists with the counter are proved equal to the RTL as every
other netlist is (``make equiv`` in CI, and the sign-off's ``equiv`` and
``rtl`` checks). The spare cells of release 1.4 sit in those netlists
with their inputs tied and their outputs open, and the spare flip-flops'
outputs reach only the scan inputs of the next register in a chain,
which ``scan_en`` held at 0 takes out of the function.

FREEZE_ALL
----------

Release 1.5 added ``CONTROL[9]`` ``FREEZE_ALL`` by a metal-only ECO whose
test change was a patch on the locked bench. From release 1.6 that patch
is part of the locked testbench, as the counter's was at release 1.4. The
model holds the bit with the masks' timing, and the case generator
writes the ``freeze_all`` case and marks each sample that the bit holds:
taken with the bit at 1, its own ``FREEZE`` and ``BYPASS`` bits at 0 and
an effective fill of 4 or more. The bench checks every output and
register read exactly against the model, counts the marked samples whose
outputs it checked, fails when that count differs from the case's own,
and prints ``FIGURE freeze_all_held N``, which the locked limits hold to
at least 1 (``bench_freeze_all_held``).

The sign-off takes twelve bench runs at most, and the twelve of release
1.4 stay, so the sign-off bench plays ``floor`` and then ``freeze_all``
in one run (``+test=floor +then=freeze_all``) with both resets asserted
between them. ``make bench`` also plays ``freeze_all`` in a run of its
own and the ``freeze_k`` case below, 14 runs in all, and
``signoff/rfi_slice.toml`` lists both as runs of an ``[[extra_bench]]``
of the same bench, beside the alpha bench and the read-back bench below,
so that the sign-off's coverage and mutants count them. An extra bench
does not count at a release.

====================== =========================================================== =====================
Run                    What it shows                                               Cases covered
====================== =========================================================== =====================
``floor+freeze_all``,  Six channels filled and updated, the bit set and read back  ``FREEZE_ALL``
``freeze_all``         with the masks, held samples that would have floored and
                       counted negative alphas while ``FLOORED`` and ``NEGALPHA``
                       stay, a frozen and a bypassed channel kept, other writes
                       with bit 9 at 0, 34 ``CONTROL`` writes setting and clearing
                       the bit raced against samples from ``W - 8`` to ``W + 8``
                       with updates in flight, ``INIT`` written with and without
                       the bit, two fabric resets (the bit reads 1 in the first
                       ``hclk`` cycle after each), a core reset with held samples
                       in flight (ERROR in the first cycle, then 0 and updates
                       again)
``freeze_k``           48 ``CONTROL`` writes that change ``k`` between 5 and 14    ``k`` and
                       and set or clear ``FREEZE_ALL`` in the same write, raced    ``FREEZE_ALL`` in one
                       against four updates each, so that ``W - F`` takes every    write
                       value from 0 to 47 with ``k`` raised and with it lowered.
                       After each write ``CONTROL``, ``NEGALPHA`` and ``FLOORED``
                       are read and the six channels go on, held and then updated
``control``            The read-back bench (``make bench-control``): ``CONTROL``    ``CONTROL`` read-back
                       written with bit 9 at 1 and at 0 and ``k`` above and
                       below 4, each value read back twice with the other bit 9
                       on the data bus of the read, and once after a write
                       elsewhere with that bit
====================== =========================================================== =====================

The ``freeze_k`` case holds the slice to the rule of the interface
description (Registers) for an update that a change of ``k`` overtakes:
each of its steps reads ``k`` in its own cycle. The model takes the
8-lane edges of those steps from that description (``K_EDGES``), so the
case runs at 8 lanes only, and for a sample raced before a ``CONTROL``
write that changes ``k`` the generator gives it the new ``k`` at every
edge from ``W`` on. Of the 96 overtaken
updates 36 use both values, from ``W - F`` = 14 to 31, and the one at
``W - F`` = 14 with ``k`` raised is stopped by the sign test and counted
in ``NEGALPHA``. An update with a wrong ``k`` writes other weights,
which the channel's next outputs show while ``FREEZE_ALL`` holds it, and
another matrix, which its updates show once the bit is clear. A copy of
the case written with the old ``k`` for every overtaken update fails the
run at the next output of an overtaken channel, and the run stops at its
limit of 20 mismatches. Two mutants of the RTL pick the other ``k`` at
one step, and each fails the run: the division units reading ``k`` in
the cycle of the division (``freeze_k_divide_early``) and the sign test
reading the ``k`` of the sum (``freeze_k_sign_held``).

The read-back bench (``tb/rfi_slice_control_tb.sv``) drives the data
bus in the data phase of a read with the complement of bit 9, so a read
that loaded the bit changes the next read-back whatever the bench's
random data would have been. On the mutant in which a read of
``CONTROL`` loads the bit (``freeze_all_read_enable``) it fails at its
second read, which gives 0x00000208 for the reset value 0x00000008
(``make bench-control-selftest``, in CI).

The four-state check (``tb/xcheck_tb.sv``) writes ``CONTROL`` with bit
9 at 1, reads it back, sends 36 samples over six channels, whose
histories fill and whose later samples are filtered and held, reads
``NEGALPHA`` and ``FLOORED``, and clears the bit before its other
samples. Every output is checked for unknown bits in every cycle. Its
self-test adds a copy of the RTL in which the freeze decision is unknown
while the bit is 1 (``tests/cases/xcheck/freeze_all_unknown.patch``).
It fails with ``clean_i`` unknown, and the check of release 1.5, which
never set the bit, passes on it.

The 13 mutants of the folded lines, ``tests/cases/mutants/freeze_all_*.patch``
(the bit index, the enable, the reset value and its absence, the
read-back position, the OR into the freeze decision replaced, dropped or
moved to the bypass bit, the bit seen one edge early or late, ``INIT``
clearing it), and the two ``freeze_k_*`` mutants apply to the base RTL.
``make hand-mutants`` (in CI) builds the bench on each, two at a time,
and plays ``freeze_all``, then ``freeze_k``, then every other run until
one fails, and fails on a survivor. Each of the 13 fails ``freeze_all``
and each ``freeze_k`` mutant fails ``freeze_k``. A build takes about
12 s at 4 threads on an idle machine, and the whole target took 436 s
on a machine that other jobs loaded.

On the RTL of release 1.6 the sign-off's default draw catches 29 of 30
over all modules (28 by the main bench alone, one only by the alpha
bench) and 20 of 20 in control logic, in 292 s with the extra benches.
The one left is ``recent[3].live`` never reset in ``beam_in``, which
``beam_in_reset`` proves equivalent, and the draw places no mutant in
the lines of ``FREEZE_ALL``. The proof's miter and the spacing property
wire ``freeze_all`` from the register file into ``beam_in``, since a
port left open gave each unit a value of its own.

Release 1.7 keeps the RTL, bench and cases of release 1.6, and only the
core period of the 150 MHz grade and its synthesis change. Under both
configurations the sign-off run of release 1.7 (run r30) caught 29 of
30 mutants over all modules, the one left being ``recent[3].live`` as
above, and 20 of 20 in control logic. The bench runs the clock at each
grade's period for the power workload, and its cycle counts (latency,
update cycles, held samples) are the same in both grades.

The netlists with ``FREEZE_ALL`` are proved equal to the RTL as every
other netlist is (``make equiv`` in CI, and the sign-off's ``equiv`` and
``rtl`` checks). The ECO's own proofs, which matched the spare flip-flop
to the RTL's register by function, stand in the commit of release 1.5.

Derivative on four 512x64 SRAMs
-------------------------------

The derivative (``BLOCK=rfi_slice_sram512``, the define ``RFI_SRAM512``)
runs the same bench, model and cases. ``make bench BLOCK=rfi_slice_sram512``
builds the bench on the derivative's files and runs the base's runs and
the derivative's own case ``sram512``. ``make bench-alpha``, ``make
bench-control``, ``make xcheck-rtl`` and the scan and netlist checks take
``BLOCK`` the same way.

Every run of the locked bench passes on the derivative, ``init``
among them, and so does the alpha bench, which now sees the core ready
after 49 polls as on the base. From release 1.9 the derivative's sweep
ends at the base's cycles (the specification, Derivative on four 512x64
SRAMs, Sweep). Release 1.8 swept 512 words, granted from ``W`` + 523 in
place of ``W`` + 265, and failed that run.

The case ``sram512`` drives at the ports every meeting of accesses that
the port schedule lists: bursts 12 cycles apart at every frame phase
with three updates in flight, so that every start of the output path's
pairs meets the update's bookings, arrivals 13 and 14 apart that walk
the phase, 144 ``INIT`` commands that take effect before, between and
after the words of every pair at every arrival phase (with ``NEGALPHA``
read after each, and channel 255 at ``W`` + 265 after each), a core
reset in each of the 12 frame slots with a sample and a read in the
first cycle after it and the first updates of channels that held state,
and a sample at every edge around both sweep ends. For the marked sweep
it sends the first samples after ``INIT`` of twelve channels whose old
words differ from the initial state by at least 3,061 (weights) and
28,659 (matrix), one on each frame phase from ``W`` + 265, through their
first updates. Fills reach 4 under ``FREEZE``, ``BYPASS`` and
``FREEZE_ALL`` before a first update, other channels take one to three
samples before a refusal or an idle, a second ``INIT`` during a sweep
gets ERROR (12 times) and one just after it cuts the first write-backs
(9 times), and ``FLOOR`` is set above ``DELTA`` after a sweep and raised
while trained channels are frozen. Every word of every channel is read
back after the last sweep. The case checks every output and register
read against the model. Since the ports now behave as the base's, it
passes on the base as well. It fails with one expected output bit
flipped, and a copy generated from a model that ignores the marks gives
20 mismatches.
``make bench-schedule-cover`` runs it with a monitor bound into
``update_seq`` that counts the output pairs by phase and start cycle and
the stages that ``INIT`` and the reset cut, and fails on an empty bin or
on a start that differs from the specification's table. The monitor
reads inside the design, so the sign-off does not run it.

``update_seq`` asserts that no port of the four SRAMs is booked twice in
a cycle, that each output pair starts by cycle 5, and that every write
of an update is done when its record leaves at F + 36. It also keeps,
in simulation only, which weight and matrix words and how many history
pairs of each channel the macros have written since the last sweep
began (a reset or sweep in test mode writes nothing), and asserts that
no consumer takes a word as state that has not been written since then
unless the mark substitutes it: the output path's fill and filtered
samples, the state read of an updated sample, and both second reads.
``make port-schedule`` checks the bookings themselves, with the register
replay at every phase, and that the sweep writes the marked words.

Twenty-eight hand mutants of the derivative's own lines (a word bit, a
word order, a pair or capture one cycle off, the fill count's bypass,
the two matrix loads, the rotating buffer's read slot, a gap flag set or
cleared in the wrong bank, and for the marked sweep the word that the
sweep writes in each memory, a mark left out or late, a second read
that ignores the mark, the matrix written back by updated samples alone,
a sample that is not updated writing the datapath's matrix, and
``FLOORED`` counting it, in ``tests/cases/mutants/sram512_*.patch``) are
each caught by the derivative's runs, all of them by ``sram512``
(``make hand-mutants BLOCK=rfi_slice_sram512``). The two mutants of the
512-word sweep's drain and address width went with the lines they
changed.

From release 1.9 the sign-off's coverage and mutant checks run under
the derivative's configuration with every locked run, in CI and in the
sign-off run, and ``make signoff-sram512-without-init`` is retired. On
the RTL of release 1.9 (run r40) 100% of the lines and 99.7% of the
branches are reached, and the mutants are caught at 100% (all) and 95%
(control), 93.3% and 85.0% by the derivative's own bench alone, which
binds at a release, with ``w_update`` stuck at 1 as the survivor. The branch not
reached is the last ``else`` of a bank of gap flags, which the bank's
gate lets through only when ``scan_en`` opens it. On the RTL of release
1.8, without the ``init`` run, 886 lines and 349 of 350 branches were
reached and 30 of 30 and 19 of 20 mutants caught (run r36). The first
run on the rotating buffer and the gated banks had left three survivors
in the banks, since no case refused a filled channel in every bank. The
case ``sram512`` refuses four filled channels in each of the 32 banks,
chosen by the parity of the bank's number, and all three are caught.
The release bars play the locked bench alone, which refuses no filled
channel in every bank, so there the three survive (run r41).
Some changes of the power lines cannot be seen at the ports and are not
kept as hand mutants: a bank's gate shut during the sweep (the sweep
also writes a stored fill of 0, so a stale gap flag changes nothing), a
gate that opens more often than it must (an entry's gate without
``smp_valid``, a bank's gate without its hit, which only cost power),
and another reset value or direction of the one-hot slot. Earlier
survivors are listed here because the mutant draw can meet them again.
``u_wgt.we`` held at 0 in the read note lets the weights' pin register
load after a write too, which the schedule makes harmless: no consumer
takes that pin register within two edges of a weight write (write slots
6 and 7, reads that it could spoil land in slots 8 and 9, where nothing
is taken). ``w_update`` held at 1 in ``update_seq`` reads the weights
SRAM in every idle cycle. That costs power only, because every consumer
takes a read's word one edge after it lands, which is the edge at which
the next read can land.

Checks in the RTL
-----------------

``update_seq`` carries an immediate assertion that no lane and no SRAM
port is booked twice in a cycle, which covers the second read of the
weight and matrix words, and one that fails if a write-back meets the
channel of the youngest update between its two reads. ``reciprocal``
asserts that its starts are at least four cycles apart. Each fails any
simulation, the bench's included, in which that happens.

Known limits
------------

* The spare cells are held to their count, reach, ties, keep-outs and
  chains by the census, the scan check and the target checks. The rules
  for an ECO's change log are tried only on a copy of the placed layout
  with one spare inverter's input moved, not on a real fix. Release 1.5
  used six spares of groups 27, 6 and 15, which left points up to 279 um
  from a free ``mux2_1`` or flip-flop. Release 1.6 lays the block out
  again from its RTL, so its field starts whole.
* Release 1.5 listed three weaknesses of the ``FREEZE_ALL`` tests, and
  release 1.6 closes each. The four-state check now sets the bit and
  holds filtered samples with it, and is seen to fail on an unknown
  freeze decision. The interface description now gives the ``k`` of an
  update that a ``CONTROL`` write overtakes, and the ``freeze_k`` case
  holds the RTL to it at every ``W - F`` from 0 to 47. The read-back
  bench kills the mutant that lets a ``CONTROL`` read load the bit
  whatever the random data of the main bench's reads.
* At 8 lanes, an update that a change of ``k`` overtakes with
  ``W - 31 <= F <= W - 14`` uses both values of ``k``, and at
  ``F = W - 14`` its sign test compares a sum formed with the old lambda
  against the new one. A
  raised ``k`` can then stop an update with a small positive ``alpha``
  and count it in ``NEGALPHA`` (once in the ``freeze_k`` case). The RTL
  is locked, so this is specified and tested as it is, and the interface
  description tells software to set ``FREEZE_ALL`` and wait 56 cycles
  (at 8 lanes) before it changes ``k``.
* The derivative's SRAMs hold other values than the base's in words
  that no consumer uses: history entries beyond a channel's fill, and
  the unmarked word of a pair under a mark. In simulation a history word
  never written since power-up is unknown, and the output path of a
  sample that is not filtered forms its error from it. The cleaned
  output then takes the sample unchanged, so no port shows it, but a
  bench that compared SRAM contents with the model would.
* The assertion that no consumer takes an unwritten word keeps its
  record from the port registers and ``test_mode``, not from inside the
  macros, so a fault of the macro's own write would pass it.
* A clock gate of the derivative's rotating buffer or gap-flag banks
  that opens too often changes no port, so no bench sees it. Only the
  sign-off run's power figure would show it.
* The derivative's survivor ``u_wgt.we`` held at 0 in the read note shows
  only if a consumer takes the weights' pin register within two edges
  of a weight write. No test can reach that with the schedule as it
  stands, and ``make port-schedule`` holds the schedule.
* In the sign-off bench ``floor`` and ``freeze_all`` share one run, so a
  miss in the floor part also hides the freeze-all figure. ``make
  bench`` and the extra bench play ``freeze_all`` alone, but an extra
  bench does not count at a release.
* Releases 1.1 and 1.2 were simulated at 6 and 8 lanes in the repository. The
  7-lane build ran only on cases that the model generated outside it.
  Equivalence of the placed netlist with its RTL is proved at 8 lanes,
  from release 1.2 on in two steps through the synthesized netlist
  (``make equiv``). The one-step proof on the placed netlist of the 1.2
  floorplan gave no answer within 30 minutes on 49 bits of a product,
  because the synthesis hints no longer matched the resized gates. The
  two steps took 11 s and 1 s, and each was seen to fail on a netlist
  with one gate changed.
  The restructured arithmetic (the lane product, the eighth-wave table,
  the reciprocal) was compared with the 1.0 units on random inputs
  outside the repository, and the reciprocal also by the sweep of every
  mantissa and k, which is in CI.
* A clock gate in front of a bank with an asynchronous reset also opens
  while that reset is low, because a reset that starts low at time zero
  gives the simulator no edge on which the bank would take its reset
  values. In silicon the reset acts without the clock either way.

* Bits 12 to 31 of ``FLOORED`` are never set in a simulation. Bit 12
  needs 4,096 floored updates and bit 26 at least 805 million cycles, and
  the counter cannot be preset. The property proof ``floored_count`` in
  ``make proofs`` stands for these bits. A mutant that holds one of them
  at 0 (seed 3, ``floored[26]``) survives every run of the bench and gives
  a counterexample only in that proof (``make proofs-selftest``), which
  the sign-off's mutant figure does not count.
* No read of the ``floor`` run lands within two cycles of a write-back, so
  simulation does not pin the edge at which a ``FLOORED`` count becomes
  visible to a read (the interface description, Registers). The property
  proof ``floored_edge`` in ``make proofs`` pins it. It holds
  ``update_seq``, ``reg_file`` and ``ahb_bridge`` together with the core
  reset held off and every register free, and names each cycle by the
  ``clk`` edge that ends it. For every update whose write-back cycle ends
  at edge ``E`` with a diagonal term floored and no negative alpha, it
  shows that ``pmat_en`` and ``pmat_we`` write the matrix word at
  ``E + 1`` and that the counter includes the update from ``E + 1`` on. A
  read that the bridge performs at edge ``W`` returns the count of
  ``W - 1`` and before. The proof closes by k-induction in 8 solver steps
  (5 s in ``make proofs``). Two mutants move the edge, and each gives a
  counterexample in ``make proofs-selftest``: the read data with the floor
  event of its own cycle added (``floored_edge_early``, one cycle earlier,
  4 s) and ``floor_event`` registered once more in ``update_seq``
  (``floored_edge_late``, one cycle later, 2 s). The RTL agrees with the
  interface description.
* The bridge mutant of the seed-3 draw on the RTL of release 1.3
  (``!core_request`` stuck at 0 in the request's release) passes every
  run when applied by hand and is proved equivalent by
  ``ahb_bridge_sweep`` in ``make proofs`` (see the table below). The
  release by ``!core_request`` matters only when a core reset ends a
  transfer whose request is still waiting for its acknowledge. The mutant
  then holds the request until the late acknowledge after the reset. A
  fabric reset clears the request in both designs. The sweep after the
  core reset keeps ``core_ready`` at 0, so no transfer waits for the
  core before the handshake has settled.

* The raced cases place a write by the bridge timing that the interface
  description states, not by the core's write strobe. The sign-off bench
  may not reach inside ``dut``, and its gate-level runs have a flat
  netlist in which that strobe has no name. The cases therefore also hold
  the bridge to its stated latency, and a late first synchronizer stage,
  which only silicon shows, is not simulated. The bridge launches a
  request no earlier than the third ``hclk`` edge after the previous
  core transfer's acknowledge falls, so a transfer right behind another
  core transfer is launched one ``hclk`` edge late, or two at 137.5 MHz
  in some clock phases, as the interface description states (Registers).
  The raced cases therefore leave the bridge idle before each race.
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
* The survivors that were once judged equivalent without a proof have
  each been proved equivalent, shown to change an output, or left open.

  .. rubric:: Proofs of the surviving mutants

  Each mutant is a patch in ``tests/cases/mutants`` against the frozen
  RTL. A proof puts the original unit and the mutated one side by side on
  the same inputs (a miter) and shows by k-induction that every output is
  equal in every cycle, from a start with equal registers. You run them
  with ``make proofs``, the self-test with ``make proofs-selftest`` (a
  mutant that changes an output on each miter, and the mutants that break
  the ``FLOORED`` properties, must each give a counterexample) and the
  counterexamples below with ``make proofs-counterexamples``. A proof
  passes only when it finishes, and a time-out or an undecided induction
  fails. The times are from one run, one core each, and those of
  ``ahb_bridge_sweep`` and the ``FLOORED`` proofs from a later run of
  ``make proofs`` and ``make proofs-selftest``.

  .. list-table::
     :header-rows: 1
     :widths: 24 10 30 36

     * - Mutant
       - Where
       - Verdict
       - Assumptions
     * - ``recent[2].live`` and ``recent[3].live`` never reset (draws 2
         and 1)
       - ``beam_in``
       - Proved equivalent, ``beam_in_reset``, 4 s and 3 s
       - Starts in a core reset. ``core_ready`` comes from the real
         ``reg_file`` and ``state_init``.
     * - Macro clock inverted at its clock gate (draw 1, ``u_pmat0``)
       - ``sram_256x64``
       - Proved equivalent, ``sram_pins``, under 1 s
       - No ``pmat`` read in the cycle after a ``pmat`` read, proved on
         ``update_seq`` by ``pmat_reads`` (2 s). Both macros return the
         same word for the same access in the same order (abstract macro,
         ``A_DOUT`` changes on a read only). ``scan_en`` and
         ``test_mode`` are 0. The macro starts idle.
     * - Test enable of the pin register's clock gate inverted (draw 2,
         ``u_pmat3``), and ``~we`` stuck at 1 in ``read_pending`` (draw
         4, ``u_pmat3``)
       - ``sram_256x64``
       - Proved equivalent, ``sram_pins``, 1 s or less each
       - Abstract macro as above, ``scan_en`` and ``test_mode`` 0. The
         pin register starts equal to ``A_DOUT``, as from zeros.
     * - Load condition of ``d_q`` inverted (draw 3)
       - ``sum_tree``
       - Proved equivalent, ``sum_tree_dq``, 2 s
       - ``og[n]`` is ``og[2]`` delayed, grants are at least ``II``
         cycles apart, ``s_ast_q`` changes only after ``og[2]`` and
         ``k`` is at least 4, all proved on ``beam_in``, ``update_seq``
         and ``reg_file`` by ``sample_spacing`` (2 s). Only ``rot_q`` and
         ``res_q`` depend on ``d_q``, which the proof checks on the
         netlist before it compares those two.
     * - ``!request_sync`` stuck at 1 in the arming of the bridge
       - ``ahb_slave`` and ``ahb_bridge``
       - Proved equivalent, ``ahb_bridge``, 14 s
       - ``clk`` and ``hclk`` at 137.5 and 50 MHz exactly, at any phase.
         AHB inputs change at ``hclk`` edges and the register file's at
         ``clk`` edges. ``core_ready`` is 0 in a core reset. Both resets
         are asserted at power-up.
     * - ``!core_request`` stuck at 0 in the request's release (seed 3
         on the RTL of release 1.3)
       - ``ahb_slave`` and ``ahb_bridge``
       - Proved equivalent, ``ahb_bridge_sweep``, 6 s
       - Clocks, inputs and power-up as above. Core reset pulses of two
         ``hclk`` periods at least, and ``core_ready`` 0 up to the 256th
         ``clk`` edge after the reset synchronizer releases the core, as
         the interface description states (Resets). The handshake
         registers are left out of the state match. The miter shows that
         where they differ no transfer waits and ``BRIDGE.core_ready`` is
         0, and that they agree again within 64 edges of the sweep.
     * - Bit 2 of the next drain count stuck at 0 (draw 2)
       - ``state_init``
       - Changes an output, ``state_init_drain``, 78 s. Killed by run
         ``init``
       - None. The sweep ends four cycles early, so a sample taken from
         ``W`` + 261 to ``W`` + 264 after an ``INIT`` at ``W`` is granted
         and ``REFUSED`` reads one less. The run places a sample at every
         edge from ``W`` + 259 to ``W`` + 270 and reads ``REFUSED`` after
         each sweep.
     * - ``core_done`` stuck at 1 in the load condition of ``ahb_rdata``
       - ``ahb_slave``
       - Changes an output, ``ahb_slave_rdata``, under 1 s. Killed by
         run ``registers`` (and by every other run)
       - None. In the wait states of a core read after a read of ``ID``
         the RTL holds 0x52464931 on ``ahb_rdata`` and the mutant shows
         the data of the last core read. Every run checks that
         ``ahb_rdata`` holds through OKAY wait states.
     * - ``~acknowledge_sync`` stuck at 1 in the launch of a request
       - ``ahb_slave`` and ``ahb_bridge``
       - Changes an output, ``ahb_bridge_long``, 68 s. Not killed: run
         ``core_reset`` chains a core read to one cut by the core reset
         at six phases and passes on the mutant
       - Clocks as above, core reset pulses of two ``hclk`` periods at
         least. In the miter the second transfer is launched while the
         late acknowledge is still in the synchronizer. In the slice,
         ``BRIDGE.core_ready`` falls in the same ``hclk`` cycle as the
         core-alive flag, and the sweep after the reset holds it low for
         258 cycles, so the second transfer gets ERROR at once and is
         never launched. The miter leaves ``core_ready`` free after the
         reset, which the slice never does.
     * - ``armed`` stuck at 1 in ``access_strobe``
       - ``ahb_slave`` and ``ahb_bridge``
       - Changes an output, ``ahb_bridge_long``, 33 s. Killed by run
         ``core_reset``
       - As above. The mutant keeps taking the request during the core
         reset and answers ``CONTROL``'s reset value, 0x00000008, where
         the RTL answers 0x0000000F. The run resets the core at every
         ``clk`` edge from 6 to 22 cycles after the read of ``k`` = 15
         starts.
     * - ``hist_en`` stuck at 1 (draw 4), ``ports_busy`` stuck at 0 in
         the output path's read issue (draw 2), ``og[2]`` stuck at 1 in
         its read request, ``sweep_write`` stuck at 0 in ``hist_we``
         (draw 3)
       - ``update_seq``
       - Unproven
       - Each changes the SRAM requests, so a miter needs the sequencer,
         the output path and models of the SRAMs that hold their words.
         It was not built.
     * - Bit 0 of the upper clamp value of ``y1``
       - ``reciprocal``
       - Unproven
       - The miter of ``reciprocal`` timed out after 300 s on its two
         multipliers. The sweep of all mantissas shows that the clamp
         cannot act, which makes every clamp constant unused, but it is
         a simulation and not a run on the mutant.

  Two weaknesses were found on the way. A core reset pulse shorter than
  about one ``hclk`` period can be missed by the core-alive
  synchronizer. A core read that was waiting then completes with OKAY and
  the data of the last performed access, although the interface
  description gives ERROR for every transfer that needs the core while
  ``rst_n`` is 0. The interface description requires ``rst_n`` low for
  two ``hclk`` periods (40 ns), the width that the two bridge
  counterexamples assume. The proofs also
  start from equal registers (``sram_pins`` from a pin register equal to
  ``A_DOUT``), which power-up does not give, and the bridge proof takes
  the bus signals as free inputs, not as a bus with other slaves.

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
