wpc 1.0
=======

Release 1.0 hands the block ``wpc`` to chip integration at seven tracks in sky130hd. The layout
is that of run 016 (``runs/016-signoff.rst``), made by the flow of this release.

Delivered
---------

``make handoff`` writes the views under ``build/wpc/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``wpc.gds`` with fill
   * - Abstract
     - ``wpc.lef``, with pins on the interface's edges, met1 to met4 obstructions, the notch
       outside the shape, and the met5 supply straps as pins
   * - Netlist
     - ``wpc.v``, and ``wpc.pg.v`` with supply pins
   * - Timing
     - ``wpc_ss_100C_1v60.lib``, ``wpc_tt_025C_1v80.lib`` and ``wpc_ff_n40C_1v95.lib``, each
       written in a session of its own
   * - Parasitics
     - ``wpc_*.spef`` at the same three corners
   * - Constraints
     - ``wpc_func_*.sdc``, ``wpc_shift_*.sdc`` and ``wpc_capture_*.sdc``, which read on their
       own
   * - Scan
     - ``wpc_scan_chains.txt``, the 16 chains with their order

How to place, clock, feed and time the block is in Integrating wpc (``doc/integration.rst``).
SRAM paths rest on the macro's typical-only timing model, so their figures are estimates.

Rebuilding
----------

From a checkout of the tag, with the tools that the README names, ``make NUM_THREADS=6
signoff`` builds every stage from RTL to GDS and runs ``signoff run`` and the project's
scripts. ``NUM_THREADS`` is one of the settings, and runs repeat exactly at a fixed value.

Figures
-------

``signoff run signoff/wpc.toml --release`` gave ``SIGNOFF PASS`` on the layout of run 016, and
every project script of ``make signoff`` passed. All figures are at the slow corner
(ss_100C_1v60) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tracks, throughput, latency
     - 7 tracks, 577.46 Mb/s, 8 cycles from bit to driver pin
   * - Cells
     - 38,009 logic cells after synthesis, 48,908 placed without fillers
   * - Die
     - 3246.68 x 2029.12 um with a 40% x 45% south-east notch, 45.5% utilization
   * - Setup slack
     - +0.56 ns in func and capture, +2.35 ns in shift
   * - Hold slack, ss / tt / ff
     - +0.38 / +0.15 / +0.07 ns in func, +0.38 / +0.14 / +0.05 ns in shift
   * - Clock insertion, clk_wr / clk_rww
     - 3.19 / 2.75 ns (limit 3.5 ns)
   * - Skew, clk_wr / clk_rww / clk_cfg, and clk_wr to clk_cfg
     - 0.51 / 0.38 / 0.32 ns and 0.52 ns over flip-flops (limit 0.6 ns); the SRAM clock pins,
       clocked ahead of the flip-flops, were not counted and this layout was not measured with
       them
   * - Slew and load
     - no pin over its limit at any corner
   * - Power, IR drop
     - 114.2 mW, 0.46% (8.2 mV); estimates, since the SRAM's power comes from its typical view
   * - DRC, LVS, antennas
     - 0, clean, 0

Open
----

Nothing stands in ``signoff/pending``. The README lists what stays weak: global routing does
not always keep the clock trunks on the clock layers, which the ECO's clock repair makes up
for on the routed layout; the scan shift simulation runs on the netlist ahead of routing; and
every SRAM path rests on a typical-only timing model.
