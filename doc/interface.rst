RFI subtractor slice: interface
===============================

This document gives everything that is seen at the ports and registers of
``rfi_slice``, fully enough to verify the block from. The arithmetic that
produces the cleaned samples is in the specification
(``doc/specification.rst``).

Ports
-----

All ports on ``clk`` are sampled and launched on its rising edge. Inputs
are driven by ``sg13g2_buf_4`` and every output drives 25 fF.

======================= ===== ====== ===== ========= ==============================================
Port                    Dir   Bits   Edge  Clock     Function
======================= ===== ====== ===== ========= ==============================================
``beam_ast_i``          in    16     west  ``clk``   Astronomy sample, I
``beam_ast_q``          in    16     west  ``clk``   Astronomy sample, Q
``beam_ref_i``          in    16     west  ``clk``   Reference sample, I
``beam_ref_q``          in    16     west  ``clk``   Reference sample, Q
``beam_chan``           in    8      west  ``clk``   Channel of the sample
``beam_valid``          in    1      west  ``clk``   A sample is present
``beam_sof``            in    1      west  ``clk``   The sample is the first of a spectrum
``beamlet_in``          in    130    west  ``clk``   Channelizer beamlet bus
``clean_i``             out   16     east  ``clk``   Cleaned sample, I
``clean_q``             out   16     east  ``clk``   Cleaned sample, Q
``clean_chan``          out   8      east  ``clk``   Channel of the cleaned sample
``clean_valid``         out   1      east  ``clk``   A cleaned sample is present
``clean_flag``          out   1      east  ``clk``   The sample left unmodified (bypass)
``beamlet_out``         out   130    east  ``clk``   ``beamlet_in`` two cycles later
``epoch``               in    1      south ``clk``   Epoch strobe, requests a bank swap
``ahb_sel``             in    1      south ``hclk``  HSEL
``ahb_addr``            in    12     south ``hclk``  HADDR
``ahb_trans``           in    2      south ``hclk``  HTRANS
``ahb_write``           in    1      south ``hclk``  HWRITE
``ahb_size``            in    3      south ``hclk``  HSIZE
``ahb_burst``           in    3      south ``hclk``  HBURST, not used
``ahb_prot``            in    4      south ``hclk``  HPROT, not used
``ahb_mastlock``        in    1      south ``hclk``  HMASTLOCK, not used
``ahb_ready``           in    1      south ``hclk``  HREADY
``ahb_wdata``           in    32     south ``hclk``  HWDATA
``ahb_resetn``          in    1      south ``hclk``  HRESETn, fabric reset, active low
``ahb_rdata``           out   32     south ``hclk``  HRDATA
``ahb_readyout``        out   1      south ``hclk``  HREADYOUT
``ahb_resp``            out   1      south ``hclk``  HRESP, 1 is ERROR
``clk``                 in    1      south           Core clock, 137.5 or 150 MHz by speed grade
``rst_n``               in    1      south           Core reset, active low, asynchronous assert
``hclk``                in    1      south           Fabric clock, 50 MHz
``scan_en``             in    1      south           Scan shift enable, 0 in functional mode
``test_mode``           in    1      south           Test mode, 0 in functional mode
``scan_in``             in    8      south           Scan chain inputs
``scan_out``            out   8      south           Scan chain outputs
======================= ===== ====== ===== ========= ==============================================

Beam port
---------

A sample is taken at every rising edge of ``clk`` at which ``beam_valid``
is 1. Its cleaned output appears exactly 20 cycles later: if the sample
is taken at edge ``t``, ``clean_valid`` is 1 with that sample's
``clean_chan``, ``clean_i``, ``clean_q`` and ``clean_flag`` from edge
``t + 20`` until edge ``t + 21``. Every sample gives exactly one output,
in order. When no sample was taken at ``t``, ``clean_valid`` is 0 after
``t + 20`` and the other east outputs are 0.

``clean_flag`` is 0 when the output is the filter's error and 1 when it
is the unmodified astronomy sample. It is 1 when:

* the sample was refused an update slot (see the contract below);
* the channel is set in the bypass mask;
* the channel's history does not yet hold four consecutive stored samples
  (after reset, after an initialization sweep, and after any refused
  sample of that channel).

The contract for ``LANES`` = 8 is 256 channels served and a minimum
spacing of 12 cycles between granted samples. A sample is granted when
the core is out of reset and not sweeping, its channel is below the
served count, at least 12 cycles have passed since the last granted
sample, and the last granted sample of the same channel was taken 64 or
more cycles earlier. Refused samples update nothing, set the gap flag of their
channel (except while sweeping or when the channel is out of range) and
are counted in ``REFUSED``.

``beam_sof`` is read only with ``beam_valid``. The steering evaluation
and the bank swap act on every valid sample with ``beam_sof``, granted
or not, while the core is out of reset.

Beamlet bus
-----------

``beamlet_out`` equals ``beamlet_in`` two ``clk`` cycles earlier, every
cycle, whatever the state of the update logic, the sweep or the AHB
port. Only the core reset clears its two register stages, so
``beamlet_out`` is 0 during the core reset and until the fourth ``clk``
edge after ``rst_n`` rises (two edges in the reset synchronizer, two in
the pipeline).

Epoch strobe and coefficient banks
----------------------------------

An ``epoch`` of 1 at any edge sets the swap request. Several strobes
before the next ``beam_sof`` make one request. At the next valid sample
with ``beam_sof`` (including one taken at the same edge as the strobe),
the request is served and cleared:

* if the inactive bank is ready, it becomes active, the steering
  accumulators are loaded from it, and its ready bit is cleared, so that
  it needs a new commit before it can be selected again;
* otherwise nothing changes and ``SKIPPED`` counts one.

Any write to a coefficient of a bank clears that bank's ready bit. A
write to its ``COMMIT`` register sets it. A write to a coefficient or to
the commit of the active bank is refused with ERROR and changes nothing.

The swap of a sample taken at edge ``t`` is decided in the cycle that
ends at edge ``t + 1``, and a register write acts at its core edge ``W``
(see Registers). A start-of-spectrum sample taken at ``W`` or later sees
the write. For one taken at ``W - 1`` the swap and the write fall in the
same cycle: the swap uses the ready bits and coefficients from before
the write, the write is judged against the bank that was active before
that cycle, and it acts after the swap. A commit of the bank that
becomes active in that cycle therefore leaves it ready, and a
coefficient written to it lands in the active bank. A sample taken at
``W - 2`` or earlier has swapped before the write, so a write to the
bank that it made active gets ERROR.

Registers
---------

The AHB port accepts a transfer when ``ahb_sel``, ``ahb_trans[1]`` and
``ahb_ready`` are 1 at an edge of ``hclk``. ``ahb_burst``, ``ahb_prot``
and ``ahb_mastlock`` are not used. IDLE and BUSY transfers get a
zero-wait OKAY. Only 32-bit accesses at word addresses are served. A
transfer with another ``ahb_size`` or with ``ahb_addr[1:0]`` not 0 gets
ERROR. An ERROR response takes two cycles, as AHB-Lite defines it.

``ID`` and ``BRIDGE`` are served in the ``hclk`` domain with no wait
state. Every other address is served by the core, through the bridge,
with wait states (``ahb_readyout`` low) until the core answers. While
``BRIDGE.core_ready`` is 0 such a transfer gets ERROR at once and is not
performed. During the wait states of a transfer (``ahb_readyout`` 0 with
OKAY), ``ahb_rdata`` holds the value that it had in the cycle before the
data phase. It changes only at the edge that ends the wait states.

The core performs an access at one ``clk`` edge, called ``W`` in this
document: the third rising edge of ``clk`` after the rising edge of
``hclk`` at which the bridge launches the request. A write takes effect
at ``W``. The request crosses a two-stage synchronizer, so on silicon a
first stage that resolves late moves ``W`` one edge later.

The bridge launches a request at the ``hclk`` edge that ends the first
cycle of the data phase, or at the third ``hclk`` edge after the
acknowledge of the previous core transfer falls, whichever is later.
That acknowledge falls at the third ``clk`` edge after the ``hclk`` edge
at which the previous transfer's wait states ended, 14.5 to 21.8 ns
later at 137.5 MHz and 13.3 to 20 ns later at 150 MHz. While the bridge
is idle, the launch is therefore at the edge that ends the first cycle
of the data phase. When the address phase is at the edge that completes
a previous core transfer with OKAY, the launch is one ``hclk`` edge
late, or two at 137.5 MHz when the acknowledge falls after that edge.
With one idle ``hclk`` cycle between the two transfers, the launch is
one edge late in that case and on time otherwise.

======= ============= ====== ============ =================================================
Offset  Name          Access Reset        Contents
======= ============= ====== ============ =================================================
0x000   ``ID``        R      0x52464931   Block identifier
0x004   ``BRIDGE``    R      --           [0] ``core_ready``: core out of reset, sweep done
0x010   ``CONTROL``   RW     0x00000008   [3:0] forgetting exponent ``k``; a value below
                                          4 is stored as 4. [8] ``INIT``: writing 1 starts
                                          an initialization sweep; reads as 0.
                                          [9] ``FREEZE_ALL``: 1 holds adaptation on every
                                          channel
0x014   ``STATUS``    R      --           [0] active bank, [1] bank 0 ready, [2] bank 1
                                          ready, [3] swap request pending,
                                          [15:8] ``LANES``, [23:16] ``II``
0x018   ``DELTA``     RW     0x00100000   [22:0] initial diagonal of P. Bits 31:23
                                          read as 0 and are not written
0x01C   ``FLOOR``     RW     0x00000080   [22:0] floor of the diagonal of P, as
                                          ``DELTA``
0x020   ``CHANNELS``  R      --           Channels served (256 for ``LANES`` = 8)
0x030   ``SAMPLES``   R      0            Valid samples taken, modulo 2^32
0x034   ``REFUSED``   R      0            Samples refused an update slot
0x038   ``SKIPPED``   R      0            Swap requests skipped because the bank was not
                                          ready
0x03C   ``NEGALPHA``  R      0            Updates stopped by a negative alpha
0x040   ``FLOORED``   R      0            Updates whose matrix write-back raised a
                                          diagonal term to ``FLOOR``
0x100   ``B0_T0``     RW     0            Bank 0 delay, constant term
0x104   ``B0_T1``     RW     0            Bank 0 delay, first difference
0x108   ``B0_T2``     RW     0            Bank 0 delay, second difference
0x10C   ``B0_F0``     RW     0            Bank 0 Doppler phase, constant term
0x110   ``B0_F1``     RW     0            Bank 0 Doppler phase, first difference
0x114   ``B0_F2``     RW     0            Bank 0 Doppler phase, second difference
0x118   ``B0_COMMIT`` RW     0            Write: sets bank 0 ready. Read: [0] ready
0x120   ``B1_T0``     RW     0            Bank 1, as bank 0, up to 0x138
0x200   ``BYPASS0``   RW     0            Bypass mask, channels 0 to 31 (bit n is
                                          channel n); 0x204 to 0x21C channels 32 to 255
0x220   ``FREEZE0``   RW     0            Freeze mask, as the bypass mask, up to 0x23C
======= ============= ====== ============ =================================================

A read of an unmapped address, or a write to an unmapped address or a
read-only register, gets ERROR and changes nothing. Counters are cleared
by the core reset only. ``INIT`` while a sweep runs is refused with
ERROR, like every other core access then.

``DELTA`` and ``FLOOR`` are unsigned, so every diagonal term of P lies
in 0 to 2^23 - 1.

``FLOORED`` counts the updates whose matrix write-back raised at least
one diagonal term of P to ``FLOOR``, that is, a term that was below
``FLOOR`` after the division by lambda and the saturation (the
specification, RLS update). An update counts once, however many of its
three diagonal terms were raised, and a term equal to ``FLOOR`` is not
raised. These write no floored matrix and are not counted:

* an update stopped by a negative alpha, which writes ``DELTA`` times the
  identity and counts in ``NEGALPHA``;
* an update cancelled by ``INIT`` before its write-back;
* a sample that is not updated: refused, bypassed, frozen, or with an
  effective fill below 4;
* the initialization sweep.

A write-back counts at the ``clk`` edge at which its matrix word is
written to the SRAM, one cycle after the write-back cycle. That is the
edge at which ``NEGALPHA`` counts an update stopped by a negative alpha.
A read performed at edge ``W`` returns the count of the write-backs
counted at ``W - 1`` and before. The same read returns ``SAMPLES``,
``REFUSED`` and ``SKIPPED`` as counted for the samples taken at
``W - 3`` and before, and ``STATUS`` and the ``COMMIT`` registers as
left by the epoch strobes and start-of-spectrum samples taken at
``W - 2`` and before. Releases 1.2 and earlier leave 0x040 unmapped.

A bypassed channel still stores its history and fill count. A frozen
channel is filtered but its weights and matrix are not updated. The
mask bits of a sample are read in the cycle after the edge that takes
it, so a mask write at edge ``W`` applies to samples taken at ``W`` or
later, and a sample taken at ``W - 1`` uses the mask from before the
write.

``FREEZE_ALL`` holds adaptation on every channel from one edge,
which eight ``FREEZE`` writes cannot do. While it is 1, every sample is
handled as if its channel's ``FREEZE`` bit were 1: it is filtered and
leaves as usual, its history and fill count are stored, and its weights
and matrix are not updated, so it counts in neither ``NEGALPHA`` nor
``FLOORED``. The ``FREEZE`` and ``BYPASS`` masks keep their values, and
a bypassed channel stays bypassed. The bit follows the masks' timing: a
``CONTROL`` write at edge ``W`` applies to samples taken at ``W`` or
later, a sample taken at ``W - 1`` uses the old value, and updates that
are waiting or in flight at ``W`` complete. Every ``CONTROL`` write sets
the bit from its write data, together with ``k`` and ``INIT``, so
software that changes ``k`` must write the bit again with it. The bit
reads back as written, and only the core reset clears it. Releases 1.4
and earlier ignore bit 9 and read it as 0.

A new ``k`` takes effect at ``W`` for every step of an update that reads
it from then on, and an update does not keep the ``k`` of its sample.
The update of a sample taken at edge ``t`` starts at the frame boundary
``F``, the first at or after ``t + 9``. Frame boundaries fall on the
third ``clk`` edge after ``rst_n`` rises and then every ``II`` edges,
the value in ``STATUS``. Each step of the update (the specification,
RLS update) uses the value that ``k`` holds after the edge given here
for the ``LANES`` of the build:

========================================== ========== ========== ==========
Step of the update                         8 lanes    7 lanes    6 lanes
========================================== ========== ========== ==========
Sum ``v = alpha + lambda``                 ``F + 13`` ``F + 11`` ``F + 12``
Sign test of ``alpha`` in the reciprocal   ``F + 14`` ``F + 13`` ``F + 14``
Division of ``T_00``                       ``F + 27`` ``F + 27`` ``F + 31``
Division of ``T_11``                       ``F + 28`` ``F + 28`` ``F + 31``
Division of ``T_22``                       ``F + 28`` ``F + 28`` ``F + 33``
Division of ``T_01`` I                     ``F + 31`` ``F + 31`` ``F + 34``
Division of ``T_01`` Q                     ``F + 29`` ``F + 29`` ``F + 32``
Division of ``T_02`` I                     ``F + 29`` ``F + 29`` ``F + 33``
Division of ``T_02`` Q                     ``F + 31`` ``F + 31`` ``F + 33``
Division of ``T_12`` I and Q               ``F + 30`` ``F + 30`` ``F + 34``
========================================== ========== ========== ==========

An update that starts late enough therefore uses the new ``k``
throughout, one that starts early enough the old ``k``, and one in
between the old ``k`` in its earlier steps and the new one in its later
steps. Such an update follows neither lambda exactly. When ``F`` falls
so that the sum reads the old ``k`` and the sign test the new one, the
sum is formed with the old lambda and tested against the new one, so a
raised ``k`` stops an update whose ``alpha`` is positive but below the
difference of the two lambdas, as if ``alpha`` were negative: the
update counts in ``NEGALPHA`` and writes ``DELTA`` times the identity.
A lowered ``k`` lets a negative ``alpha`` of that size through to the
reciprocal.

A write that sets ``FREEZE_ALL`` and changes ``k`` together holds every
sample taken at ``W`` or later, and the updates of samples taken before
``W`` complete by the rule above. A sample's ``F`` lies between
``t + 9`` and ``t + 8 + II``, which gives the samples whose updates use
the new or the old ``k`` at any frame phase. A write that clears
``FREEZE_ALL`` and changes ``k`` together gives the new ``k`` to every
update of a sample taken at ``W`` or later. The write-back cycle of an
update ends at ``F + 35`` (``F + 36`` at 6 lanes), so it comes at most
``8 + II + 35`` cycles after the sample (``8 + II + 36`` at 6 lanes),
and no update is in flight at that write once the bit has been 1 for
one cycle more. The derivative, which is built with 8 lanes only, writes
the second word of its matrix in that cycle and follows the 8-lane
figures. To change ``k`` without a mixed update, set ``FREEZE_ALL``,
wait those cycles, and write the new ``k`` with the bit at 0 or 1. For
a ``k`` written at ``W``:

=================================================== =========== =========== ===========
Edge or count                                       8 lanes     7 lanes     6 lanes
=================================================== =========== =========== ===========
New ``k`` throughout, ``F`` at or after             ``W - 13``  ``W - 11``  ``W - 12``
Old ``k`` throughout, ``F`` at or before            ``W - 32``  ``W - 32``  ``W - 35``
Old lambda in the sum, new in the sign test, ``F``  ``W - 14``  ``W - 13``, ``W - 14``,
                                                                ``W - 12``  ``W - 13``
New ``k``, sample taken at or after                 ``W - 22``  ``W - 20``  ``W - 21``
Old ``k``, sample taken at or before                ``W - 52``  ``W - 53``  ``W - 59``
Cycles from a sample to its write-back, at most     55          56          60
Cycles of ``FREEZE_ALL`` at 1 before ``k``          56          57          61
=================================================== =========== =========== ===========

An ``INIT`` written at edge ``W`` takes effect at edge ``W + 1``. A
sample taken at ``W`` is still granted and leaves as usual, but it
updates nothing. Samples taken from ``W + 1`` on are refused until the
sweep has finished. Updates still waiting or in flight are cancelled as
the specification describes, so ``NEGALPHA`` and ``FLOORED`` count only
an update whose write-back came before the command took effect.

Besides the sweep itself, ``INIT`` changes only the stored state of the
channels (history, fill count, weights and matrix), the gap flags and
the updates that it cancels. It does not change the registers, masks,
coefficient banks, ready bits, swap request or steering accumulators,
and it does not clear the counters. A ``CONTROL`` write with ``INIT``
sets ``k`` and ``FREEZE_ALL`` from its data, as every ``CONTROL`` write
does.

Resets
------

``rst_n`` (core reset) and ``ahb_resetn`` (fabric reset) are independent.
``rst_n`` must stay low for at least two ``hclk`` periods (40 ns). The
behaviour of the AHB port after a shorter core reset pulse is not
specified.

While ``rst_n`` is 0, and until the initialization sweep after it has
finished:

* samples are not granted, and the east outputs are 0 while ``rst_n``
  is 0. Samples, ``epoch`` and ``beam_sof`` are ignored while ``rst_n``
  is 0 and at the first two ``clk`` edges after it rises (those of the
  reset synchronizer), so such a sample gives no output and is not
  counted;
* the core registers take their reset values, the counters (``FLOORED``
  with them) are cleared, ``FREEZE_ALL`` is 0, bank 0 is active and
  neither bank is ready;
* every AHB transfer that needs the core gets ERROR and is not
  performed. The ``hclk`` side sees the core reset through a two-stage
  synchronizer, and a core transfer still waiting for the core's answer
  when it does completes with ERROR. The core's answer reaches the
  ``hclk`` side at the first ``hclk`` edge after ``W``. A core reset
  asserted before that edge clears the answer, so the transfer completes
  with ERROR although it was performed at ``W``. A transfer whose answer
  that edge took completes with its normal response. The reset then
  clears what either wrote.

A core transfer whose address phase falls in the first ``hclk`` cycle
after ``rst_n`` rises, a read of ``FLOORED`` or another counter among
them, therefore gets ERROR. ``FLOORED`` reads 0 after the sweep until
the first write-back that it counts.

Samples taken during the sweep are refused (flagged, not counted as
gaps). ``BRIDGE.core_ready`` rises when the sweep has finished. The sweep
after reset takes 256 cycles plus the reset synchronizer's two, so the
first sample granted after a core reset is the one taken at the 258th
``clk`` edge after ``rst_n`` rises. After an
``INIT`` written at edge ``W``, the slice waits 8 cycles for the output
path and then sweeps, so samples taken up to edge ``W + 264`` are refused
and a sample taken at ``W + 265`` is granted.

The derivative on four 512x64 SRAMs keeps these cycles exactly. Its
sweep writes one word of each channel's weights and matrix, marked so
that the other word reads as its initial value (the specification,
Derivative on four 512x64 SRAMs, Sweep).

While ``ahb_resetn`` is 0, ``ahb_readyout`` is 1, ``ahb_resp`` is OKAY,
``ahb_rdata`` is 0 and no transfer is taken. The fabric reset does not
touch the core, the beam port or the beamlet bus, so ``CONTROL`` keeps
``k`` and ``FREEZE_ALL``. A core access already
launched when the fabric reset asserts is performed at most once, and
never with other data than its own. A transfer whose address phase falls
in the first ``hclk`` cycle after ``ahb_resetn`` rises is served
normally.

Where requests meet
-------------------

================================================ ==========================================================
Case                                             Outcome
================================================ ==========================================================
Epoch strobe and ``beam_sof`` at the same edge   The swap is decided at that sample.
Bank write or commit at edge ``W`` against       Taken at ``W`` or later, the swap sees the write. Taken at
a start-of-spectrum sample                       ``W - 1``, the swap uses the ready bits and coefficients
                                                 from before the write, which is judged against the old
                                                 active bank and acts after the swap. Taken earlier, a
                                                 write to the bank just made active gets ERROR.
Two epoch strobes before one ``beam_sof``        One request, one swap or one skip.
Sample of a channel whose update is in flight    Refused (64-cycle window), flagged, gap flag set.
or waiting
Sample against ``INIT`` written at edge ``W``    Granted up to ``W`` (without an update), refused from
                                                 ``W + 1`` until the sweep has finished. Waiting and
                                                 in-flight updates are cancelled.
Update write-back against an output-path read    The update owns two fixed frame cycles. The output
of the same SRAM                                 path reads in the first free cycle of three.
Derivative: update access against an output-     Each access is a pair of words in two cycles. The update
path read of one SRAM                            owns fixed frame slots, and the output path reads each
                                                 pair in the first two adjacent free cycles that start
                                                 in cycles 2 to 5 of the sample. Neither waits, and the
                                                 latency stays 20.
Derivative: ``INIT`` between the two words of    Word 0 is written and word 1 is not. The sweep then
an update's write                                writes the marked word of every channel's weights and
                                                 matrix, so the word written alone is never used.
Derivative: read and write of one channel's      Cannot meet. The 64-cycle window keeps every access of a
words                                            channel's update apart from the next sample's reads.
Read of ``NEGALPHA`` or ``FLOORED`` at edge      The count includes a write-back whose SRAM write came at
``W`` against a write-back                       ``W - 1`` or earlier.
AHB access during a core reset or a sweep        ERROR, not performed.
AHB access during a fabric reset                 Not taken.
Mask write at edge ``W`` against a sample of     A sample taken at ``W`` or later uses the new mask, one
that channel                                     taken at ``W - 1`` or earlier the old one.
``CONTROL`` write of ``FREEZE_ALL`` at edge      A sample taken at ``W`` or later uses the new value, one
``W`` against a sample                           taken at ``W - 1`` or earlier the old one. Updates waiting
                                                 or in flight at ``W`` complete.
``CONTROL`` write of ``FREEZE_ALL`` and          The sweep starts as for ``INIT`` alone, and the bit takes
``INIT`` together                                the written value at ``W``. Samples granted after the
                                                 sweep are held if it was written as 1.
``CONTROL`` write of ``k`` at edge ``W``,        Each step of an update reads ``k`` in its own cycle. An
with or without ``FREEZE_ALL``, against          update that starts late enough uses the new ``k``, one
updates waiting or in flight                     that starts early enough the old ``k``, and one in
                                                 between both, at the edges that Registers gives for each
                                                 lane count.
``FLOOR`` or ``DELTA`` write at edge ``W``       The update takes ``FLOOR``, and ``DELTA`` for a negative
against an update                                ``alpha``, as they stand after edge ``F + 34`` (``F + 35``
                                                 at 6 lanes), the edge before its write-back cycle. The
                                                 write applies to the updates that start at ``W - 34``
                                                 or later (``W - 35`` at 6 lanes). The derivative, which
                                                 writes the diagonal with the matrix's second word, takes
                                                 them at the same edge.
Core reset while ``FREEZE_ALL`` is 1             The bit is 0 after the reset, and samples granted after
                                                 the sweep update again.
Fabric reset alone while ``FREEZE_ALL`` is 1     The bit stays 1 and reads as 1 once the fabric is out of
                                                 reset. Samples stay held.
================================================ ==========================================================
