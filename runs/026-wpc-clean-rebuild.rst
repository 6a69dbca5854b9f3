Run 026: wpc rebuilt from an empty build folder
===============================================

A fresh clone of commit ``a4fc955`` was built with ``make NUM_THREADS=6 signoff`` from an
empty build folder, on a machine whose earlier build folders were gone. The chain from
synthesis to the GDS took 1 h 32 min (global placement 19 min, detailed routing 20 min, the
three ECO rounds 19 min). ``signoff run signoff/wpc.toml`` in that clone, which has no lock
beside it, gave:

.. code-block:: text

   SIGNOFF PASS wpc: 31 passed; not applicable: lock, frozen, levels

All 22 figures of its report that ``runs/signoff.csv`` holds for wpc are equal to run 019's,
but for the rounding of the file, so the layout is run 019's. Every project script of
``make signoff`` passed on that build: scan shift on the stitched and the final netlist (16
chains, 379 bits), clock layers, the capture pulses zero-delay and at ss and ff, the hand-off
views and their checks, the clock report at every corner, worst paths, exceptions, outline,
the abstract trial, the four-state simulations, the FIFO stress test and the mutant proof.

Two shared flow scripts changed after this build for the eight-track level (run 027):
``flow/clock_tree.tcl`` takes a segment per trunk, and ``flow/global_route.tcl`` can put back
the first route of a clock tree net. Neither setting is given to wpc. With the new scripts
the clock tree stage and the global routing stage were run again on this build's inputs, and
their databases are bit for bit the same as this build's (``cts.odb`` md5
``abc643bcc86d7fec3fecb189638dd1c1``, ``global_route.odb`` md5
``4650646c7c3a55ebc1b4afd8a7f59d58``), so no later stage of wpc changes and run 019 stays its
sign-off.

``scripts/check_lef.py`` changed too (run 027). Run by hand on this build's abstract it passes,
with 74 met5 straps on each supply net, all from the west edge, and none in the band at a die
edge.
