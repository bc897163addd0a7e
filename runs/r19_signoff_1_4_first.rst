r19: first sign-off of release 1.4
==================================

``make signoff SIGNOFF_RECORD=--record THREADS=8`` on a clean checkout
of commit 775b12a, 36 minutes. The layout was the one of run r18, the
same figures to the last digit, and the sign-off run passed:

.. code-block:: text

   SIGNOFF PASS rfi_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=59.974 period_ns=7.272 setup_slack_ns=0.4763 hold_slack_ns=0.08572 ...

The own checks passed, and ``make signoff`` failed at its last step:

.. code-block:: text

   views-compare: FAIL rfi_slice.lef differs from release 1.3's
   views-compare: FAIL rfi_slice_pins.csv differs from release 1.3's

The pins of releases 1.2 and 1.3 were placed by the pin placer, which
orders the pins of each edge by wire length from the netlist. The 1.4
netlist differs, so 988 lines of the pin list moved, although every
pin stayed on its edge's band. The chip keeps the pins, so the
floorplan now places every pin from release 1.3's pin list
(``flow/pins.csv``, commit 296e661). Its placed DEF then has the pins
of release 1.3 byte for byte, and the layout was built and signed off
again (run r20).
