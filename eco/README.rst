ECO patches
===========

This folder holds the RTL and test patches of a functional ECO. Make
applies them to a copy of the sources in ``build/``, so the base sources
in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay those of the
routed database that the ECO edits (the specification, Functional ECO of
release 1.3).

At release 1.4 the folder holds no patch. The ECO of release 1.3, which
added the ``FLOORED`` counter by patches on release 1.2, has been taken
into the base sources, and release 1.4 builds from them by the ordinary
flow. Release 1.3 itself still builds from commit d3871b0: check out
that commit and run ``make signoff`` there.

The steps that a later ECO reuses on the routed database are the procs
of ``flow/eco_steps.tcl``: new cells and nets, the fan-in cones that
``scripts/eco_cones.py`` finds, placement of the new cells, connection
of open pins, clock leaf buffers, scan stitching, the routing of changed
nets and the change log. ``make eco-steps-check`` loads the library and
checks that every step is defined.
