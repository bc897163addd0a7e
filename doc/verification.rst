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

Every run checks the latency of 20 cycles for every sample, the beamlet
bus in every cycle, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A
watchdog ends a run that stops making progress.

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
                 freeze masks, all flagged and counted
``core_reset``   Core reset in traffic, ERROR while resetting and sweeping, an    DR-4, resets
                 access in the first cycle after the sweep, reset at several
                 phases of a transfer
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
                 diagonal floor, rotation overflow
``lanes6``       Six-lane build: 192 channels 16 cycles apart, then a             DR-2
                 256-channel stream 13 cycles apart (``make bench-lanes6``)
================ ================================================================ ======================

Figures
-------

The workload run prints ``FIGURE update_cycles``, ``FIGURE channels`` and
``FIGURE clean_latency_cycles``, measured over its sustained part, and
the cancellation of the carrier in dB. The ceiling run prints the number
of samples that the returning carrier takes to be cancelled by 40 dB
again. The last values are in the README's table of results.

Checks in the RTL
-----------------

``update_seq`` carries an immediate assertion that no lane and no SRAM
port is booked twice in a cycle. It fails any simulation, the bench's
included, in which that happens.

Known limits
------------

* The bench does not model the bridge cycle by cycle, so an epoch strobe
  against a bank write in the same ``clk`` cycle, and a mask write against
  a sample of the same channel in the same cycle, are not tested.
* A read cut by a core reset is accepted by the bench with ERROR, or with
  OKAY and the data from before the reset. The interface description asks
  for ERROR, so the bench is looser than the specification there.
* ``beamlet_out`` is accepted as 0 for up to six cycles after ``rst_n``
  rises, against four in the interface description.
* Three mutants of the bridge (the acknowledge guard when a request is
  launched, and the arming logic in two places) were not caught by hand
  probes. They are judged equivalent at the specified clock ratio, which
  has not been proved.
* A same-channel repeat exactly 64 cycles after a grant is not sent by
  any case, so the edge of the window is not tested.
