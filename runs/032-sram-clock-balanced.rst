Run 032: SRAM clock pins balanced with the flip-flops, read registers at the pins
=================================================================================

Run 031 showed both released layouts over the 0.6 ns clk_wr skew once the SRAM clock pins
count (1.470 ns at seven tracks and 1.496 ns at eight, at ss). This run clocks the SRAMs with
the flip-flops and moves the read registers to the macro pins, so that the half-cycle read
paths keep their setup without an early SRAM clock.

Change
------

``flow/clock_balance.tcl`` counts each SRAM clock pin as a sink, so the cell that drives it, its
tap or the clkbuf_16 beside the pin, is a leaf of one load. The tap stage and the leaf passes
delay it like any other leaf, and a tap that drives an SRAM pin straight from its trunk driver
is delayed as a tap of its own. ``flow/pin_registers.tcl``, sourced by ``flow/scan_stitch.tcl``
ahead of the chain order, moves each ``dout`` pin's register, and the bypass multiplexer ahead
of a lookup register, just outside the macro's halo across from its pin (commit ``fd24558``).

Run
---

The global placements of run 031 (the same inputs) were copied with their stamps, and each
level went on at ``NUM_THREADS=6`` from the stitch.

Seven tracks: 448 registers and 224 multiplexers moved. On the tree database (placement
estimate, ss) the clk_wr skew over all 1,956 sinks was 0.339 ns, the SRAM clock pins lay from
2.944 to 3.205 ns among flip-flops from 2.885 to 3.224 ns, and the worst read path kept
+3.890 ns. Global routing ended with 0 overflow (3.89 m of wire, against 3.69 m for run 031),
setup after its repairs was -0.44 ns (run 031: -0.50 ns), and detailed routing with 0
violations. Once routed, the read paths were slow again: the ``dout`` nets left their met4
pins in detours that global routing's repair had buffered (12 buffers on ``dout1[7]`` of track
3, whose multiplexer stands 60 um from the pin), and the ECO ended at +0.196 ns on
``g_track[3].u_shaper/entry[7]``. Sign-off was stopped after its clocks check failed, with every
check before it passing:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
         fail slew/func/tt_025C_1v80: 159.44 ps (at most 150), g_track[4].u_shaper/entry[16]$_DFF_P_/CLK; 29 of 4675 pins over

All 29 pins hang on ``clk_wr_core_tap_up_94_leaf_0``, whose 29 sinks spread over 391 um
(half-perimeter, with the leaf). The ECO's first round had moved the 22 sinks of a late leaf,
``clk_wr_core_tap_up_84_leaf_0``, to it: the merge checked the count of sinks, not their
spread.

Eight tracks: 512 registers and 256 multiplexers moved, and global routing overflowed, 274
overflows (199 on met3, 70 on met4, max 6 in a cell), with 5.13 m of wire against 4.53 m for
run 031. With ``STITCH_READ_REGISTER_SPAN`` at 250 um (commit ``b04512a``), 496 cells moved and
161 overflows were left (90 on met3, 71 on met4, 5.02 m). At 500 um, 264 cells moved and global
routing ended with 0 overflow (4.64 m), which run 034 takes on.

Run 033 takes the seven-track layout on with the ECO's merge limited to the leaf span.
