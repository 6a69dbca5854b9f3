wpc 1.2
=======

Release 1.2 replaces the eight-track block ``wpc8`` of release 1.1 with the layout of run 030
(``runs/030-wpc8-signoff.rst``), made by the flow of commit ``1dbcf25``. It meets the clk_rww
skew that release 1.1 missed: the clock tree now moves a trunk's flip-flop tap along the trunk
into the channel beside an SRAM macro where the tap's wire would otherwise run round the macro
(run 029), and the ECO stage of ``wpc8`` runs a fourth round. The RTL, ports, pins, outline
and supply straps are those of release 1.1. ``wpc`` at seven tracks keeps its sign-off of run
019: the new tap placement and the fourth round are set for ``wpc8`` alone.

Delivered
---------

``make LEVEL=wpc8 handoff`` writes the views of ``wpc8`` under ``build/wpc8/handoff``, with the
names and contents of release 1.1's views. The integration notes (``doc/integration.rst``, last
section) give run 030's clock arrivals; their pin table and supply straps are unchanged.

Rebuilding
----------

From a checkout of the tag, ``make LEVEL=wpc8 NUM_THREADS=6 signoff`` builds every stage of
``wpc8`` from RTL to GDS in ``build/wpc8`` and runs ``signoff run signoff/wpc8.toml`` and the
project's scripts. Run 030 built the GDS so in 1 h 17 min from an empty build folder.

Figures of wpc8
---------------

``signoff run signoff/wpc8.toml --release`` gave ``SIGNOFF PASS wpc8: 32 passed; not applicable: frozen, levels`` on the layout of run 030.
All figures are at ss_100C_1v60 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tracks, throughput, latency
     - 8 tracks, 659.96 Mb/s, 8 cycles from bit to driver pin
   * - Cells
     - 43,433 logic cells after synthesis, 57,037 placed without fillers
   * - Die
     - 3468.40 x 2167.84 um, 7.52 mm2, with a 40% x 45% south-east notch, 45.7% utilization
   * - Setup slack
     - +0.392 ns in func and capture, +1.074 ns in shift
   * - Hold slack, ss / tt / ff
     - +0.355 / +0.159 / +0.079 ns in func, +0.290 / +0.125 / +0.051 ns in shift
   * - Clock insertion, clk_wr / clk_rww
     - 3.183 / 2.683 ns (limit 3.5 ns)
   * - Skew, clk_wr / clk_rww / clk_cfg, and clk_wr to clk_cfg
     - 0.388 / 0.428 / 0.298 ns and 0.425 ns over flip-flops; over every sink, SRAM clock pins
       included, clk_wr 1.496 ns and clk_wr to clk_cfg 1.370 ns (run 031), over the 0.6 ns limit
   * - Slew and load
     - no pin over its limit at any corner
   * - Power, IR drop
     - 134.0 mW, 0.49% (8.76 mV); estimates, since the SRAM's power comes from its typical view
   * - DRC, LVS, antennas
     - 0, clean, 0

Open
----

Nothing stood in ``signoff/pending`` at this release. Counted over every sink, its ``wpc8``
layout misses the clk_wr skew (run 031), which ``signoff/pending`` now lists. The integration
notes' window for clk_cfg against
clk_wr at the pins was read on run 028 and not again on run 030. The README lists the other
weak points.
