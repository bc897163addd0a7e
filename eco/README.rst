ECO patches
===========

This folder holds the RTL and test patches of a functional or metal-only
ECO. Make applies them to a copy of the sources in ``build/``, so the
base sources in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay
those of the routed database that the ECO edits (the specification,
ECOs).

At release 1.6 the folder holds no patch. The ECO of release 1.3, which
added the ``FLOORED`` counter on release 1.2, was taken into the base
sources at release 1.4, and the metal-only ECO of release 1.5, which
added ``CONTROL[9]`` ``FREEZE_ALL`` on release 1.4, at release 1.6. Each
release builds from the base sources by the ordinary flow. Release 1.3
still builds from commit d3871b0 and release 1.5 from commit 1c53d18:
check out the commit and run ``make signoff`` there.

The steps that a later ECO reuses on a routed database are the procs of
``flow/eco_steps.tcl``: new cells and nets, the fan-in cones that
``scripts/eco_cones.py`` finds, placement of new cells, connection of
open pins, clock leaf buffers, scan stitching, the routing of changed
nets and the change log, and for a metal-only ECO the choice of spare
groups, the joining of their pins, routing with every other wire held
and the splice of the routed nets into the base DEF
(``scripts/def_splice.py``). ``make eco-steps-check`` loads the library
in CI and checks that every step is defined.
