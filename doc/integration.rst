Integration notes
=================

``rfi_slice`` is one of four slices on the RFI-mitigation chip. Each
slice cleans 256 channels of one polarization. This page tells you what
the chip must provide around a slice and what it can rely on.

Clocks and resets
-----------------

Feed ``clk`` (137.5 MHz) and ``hclk`` (50 MHz) from the south edge, at
the pins in the spine. The two clocks are asynchronous, and the block
carries its own synchronizers for every crossing between them. The
block's ``clk`` tree starts at the pin. Its insertion delay and skew are
given in the README's table of results, and the port budgets of the
specification count from the mean arrival of ``clk`` at the registers.

``rst_n`` may be asserted at any time. It is released inside the block
through a two-stage synchronizer, and the block then sweeps its state
memories for 256 cycles before it takes samples or core register
accesses. ``ahb_resetn`` must be released on an ``hclk`` edge, within the
AHB input budget, because it reaches the ``hclk`` flip-flops without a
release synchronizer.

Port budgets
------------

================================ ======== ================= =================
Ports                            Clock    Input delay (ns)  Output delay (ns)
================================ ======== ================= =================
``beam_*``                       ``clk``  2.6
``beamlet_in``, ``beamlet_out``  ``clk``  2.9               3.3
``clean_*``                      ``clk``                    3.6
``epoch``                        ``clk``  3.3
``ahb_*``                        ``hclk`` 9.0               9.0
================================ ======== ================= =================

Minimum delays are 0 ns. Every input is assumed to be driven by
``sg13g2_buf_4``, and every output drives 25 fF.

Latency
-------

The cleaned output of every sample leaves exactly 20 cycles after the
sample is taken, whether it was filtered or bypassed, so the correlator
can align the four slices on a fixed offset. The beamlet bus takes
exactly two cycles.

Power
-----

The block's supply pins are the vertical TopMetal1 straps, ``VDD`` and
``VSS``. TopMetal2 is free for the chip. One Metal5 track in five is
kept free of block wiring for the chip's own routes.

Test
----

In scan shift, hold ``scan_en`` and ``test_mode`` at 1 and run both
clocks at 25 MHz. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. ``test_mode`` also bypasses the reset synchronizer and
holds every SRAM disabled.

Outside scan test, tie ``scan_in`` low and hold ``scan_en`` and
``test_mode`` at 0. The functional constraints hold ``scan_in`` at 0 by
case analysis, so its paths are not timed in the ``func`` mode.
