Run 034: wpc8 with its read registers within 500 um of the SRAM pins
====================================================================

Run 032 balanced the eight-track SRAM clock pins with the flip-flops and moved the read
registers towards their pins, and global routing overflowed with the registers beside the
pins (274) and within 250 um of them (161). This run leaves them within 500 um.

Run
---

Run 032's eight-track global placement went on from the stitch with
``STITCH_READ_REGISTER_SPAN`` at 500 um, at
``NUM_THREADS=6``. 264 cells moved. The first global route ended with 0 overflow (4.64 m of
wire, against 4.53 m for run 031), and setup on its estimate was -0.91 ns before the repairs.
The repair round's incremental route then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repairs had removed 11 buffers and resized 10 cells for three setup endpoints on the track
6 lookup register (-1.343 ns before, +0.009 ns after on the estimate), and resized 15 cells for
hold. The congestion map of the failed route was not read.

A fourth variant, moving only the ``dout0`` registers, whose SRAM clock pins were the earliest,
was started and stopped at detailed placement, unfinished, once this run had routed its first
pass without overflow.

Result
------

No eight-track layout with the SRAM clock pins balanced reached detailed routing. Three
placements of the read registers were tried: beside the pins, within 250 um and within 500 um.
The level keeps run 030's flow, with the SRAM clock pins one stage ahead
(``CTS_BALANCE_SRAM_PINS`` 0) and no read register moved (``STITCH_READ_REGISTER_PINS`` none), so
``make LEVEL=wpc8`` builds run 030's layout, whose clk_wr skew over every sink is 1.496 ns at
ss (run 031). With those settings, run from run 031's global placement, the stitched, detailed placement
and tree databases are bit for bit run 030's (tree md5 ``b731ad3a...``). ``make LEVEL=wpc8
NUM_THREADS=6 signoff`` at commit ``eec9f69``'s flow, started on run 031's build, ran global
routing and the ECO again for the changed settings and wrote run 030's first, second and third ECO databases bit for bit (``02037fe9...``, ``ac691106...`` and ``c575f0cf...``); the
ECO merged no leaf, as in run 030. ``signoff run signoff/wpc8.toml`` on that build (without
``--record``) gave ``SIGNOFF PASS wpc8: 32 passed; not applicable: frozen, levels``. Its project
scripts were started beside it and had reached the hand-off views, with scan shift on both
netlists, clock layers and the capture pulses passed, when this record was written; the rest
of them were not judged on this build. The clock report's miss is run 031's, on the same
layout, and is listed in ``signoff/pending``.
