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
                 sequence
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
                 spectrum, two epochs with one commit, writes to the active bank
``ceiling``      Zero reference until the matrix ceiling, then a returning        DR-5
                 carrier
``negalpha``     Strong constant reference giving a negative quadratic form       SR-3
``registers``    Reset values, read-back, every ERROR rule, sizes, transfer       AHB
                 types, wait states
``init``         ``INIT`` at several frame phases under traffic and during a      SR-2, SR-5
                 sweep; beamlet unchanged, one output for every sample
``forgetting``   ``k`` of 15 and 4, saturation of weights, error and gain,        arithmetic limits
                 diagonal floor, rotation overflow, first updates at values of
                 ``m`` where ``y0 dl`` lies within ``y0`` of a multiple of 2^25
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

The eleven runs take 2.2 s together in Verilator. You get the mutant and
coverage figures with ``signoff run signoff/rfi_slice.toml -j 4 --only
mutants`` (add ``--seed N`` for another draw) and ``--only coverage``. The
bars are 26 of 30 mutants over all modules, 14 of 20 in control logic and
90% of lines and branches. Before the window, reset, test-mode and
reciprocal cases were added, the first draw caught 26 of 30 and 19 of 20
on the RTL of that time.

=================== ================ ================ ==========
Draw                All modules      Control logic    Time
=================== ================ ================ ==========
Seed 1 (default)    30 of 30         20 of 20         151 s
Seed 2              27 of 30         19 of 20         230 s
Seed 3              29 of 30         17 of 20         272 s
Seed 4              28 of 30         19 of 20         237 s
=================== ================ ================ ==========

Coverage reaches 898 of 906 lines (99.1%) and 377 of 381 branches (99.0%)
in 24 s. The unreached branches are listed under the known limits.

Checks in the RTL
-----------------

``update_seq`` carries an immediate assertion that no lane and no SRAM
port is booked twice in a cycle. It fails any simulation, the bench's
included, in which that happens.

Known limits
------------

* The bench does not model the bridge cycle by cycle, so an epoch strobe
  against a bank write in the same ``clk`` cycle, and a mask write against
  a sample of the same channel in the same cycle, are not tested. The
  interface description defines that cycle inside the core, and no port
  shows the cycle in which the bridge performs a write, so a case cannot
  place a start-of-spectrum sample in it.
* An update cancelled by ``INIT`` is not checked for its negative-alpha
  count. Its write-back would fall in the sweep, which owns the ports, so
  the count is its only trace, and the bench does not know when the
  command takes effect against the update. The mutant that never cancels
  survives for this reason.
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

* Two survivors were not analysed: a lane's operand register loading in
  every cycle, and a slot constant of an accumulator enable in
  ``sum_tree``.
* Four branches are not reached and have no exclusion. The clamp of
  ``y1`` in ``reciprocal`` cannot act for a non-negative alpha, because
  ``m`` then lies in 2^16 to 2^17 - 1, and the specification's formula
  gives ``y1`` from 65,536 to 131,071 over all 65,536 values of ``m``. The
  reciprocal also runs on the ``v`` of a negative alpha, where ``m`` can
  fall below 2^16, and no bound on alpha was found there. The saturation
  of the matrix terms (``sat24`` in ``sum_tree``) has no case and no proof
  either.
* ``DELTA`` and ``FLOOR`` values with bit 23 set are not tested. The model
  reads them as unsigned, and the specification does not say whether such
  a ``DELTA`` gives a negative diagonal of P.
