wpc 1.1
=======

Release 1.1 adds the eight-track block ``wpc8`` beside the seven-track ``wpc`` of release 1.0,
for a chip that drives a 32-track head with four blocks. ``wpc8`` is the same top module and
RTL at ``TRACKS`` = 8, with eight SRAM macros, 659.96 Mb/s on the bench and 8 cycles from bit
to driver pin on every track. Its layout is that of run 028 (``runs/028-wpc8-signoff.rst``),
made by the flow of commit ``479ca77``. ``wpc`` keeps its sign-off of run 019, which run 026
repeated from an empty build folder with equal figures.

Delivered
---------

``make LEVEL=wpc8 handoff`` writes the views of ``wpc8`` under ``build/wpc8/handoff``, with the
names and contents of release 1.0's views (GDS, abstract LEF, netlists, Liberty and SPEF at
ss, tt and ff, the SDC of each mode at each corner, the scan chains). The integration notes
(``doc/integration.rst``, last section) give its outline, pins, supply straps, clock arrivals
and port timing. ``make handoff`` still writes those of ``wpc``.

Rebuilding
----------

From a checkout of the tag, ``make LEVEL=wpc8 NUM_THREADS=6 signoff`` builds every stage of
``wpc8`` from RTL to GDS in ``build/wpc8`` and runs ``signoff run signoff/wpc8.toml`` and the
project's scripts; ``make NUM_THREADS=6 signoff`` does the same for ``wpc``.

Figures of wpc8
---------------

``signoff run signoff/wpc8.toml --release`` gave ``SIGNOFF PASS wpc8: 32 passed; not applicable: frozen, levels`` on the layout of run 028.
All figures are at ss_100C_1v60 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tracks, throughput, latency
     - 8 tracks, 659.96 Mb/s, 8 cycles from bit to driver pin
   * - Cells
     - 43,433 logic cells after synthesis, 56,941 placed without fillers
   * - Die
     - 3468.40 x 2167.84 um, 7.52 mm2, with a 40% x 45% south-east notch, 45.7% utilization
   * - Setup slack
     - +0.142 ns in func and capture, +1.578 ns in shift
   * - Hold slack, ss / tt / ff
     - +0.345 / +0.160 / +0.069 ns in func, +0.316 / +0.135 / +0.052 ns in shift
   * - Clock insertion, clk_wr / clk_rww
     - 3.248 / 2.965 ns (limit 3.5 ns)
   * - Skew, clk_wr / clk_rww / clk_cfg, and clk_wr to clk_cfg
     - 0.448 / 0.699 / 0.292 ns and 0.489 ns over flip-flops (limit 0.6 ns; clk_rww misses); the
       SRAM clock pins, clocked ahead of the flip-flops, were not counted
   * - Slew and load
     - no pin over its limit at any corner
   * - Power, IR drop
     - 134.2 mW, 0.49% (8.8 mV); estimates, since the SRAM's power comes from its typical view
   * - DRC, LVS, antennas
     - 0, clean, 0

Open
----

Nothing stood in ``signoff/pending`` at this release. Counted over every sink, its ``wpc``
layout (run 019) misses the clk_wr skew, 1.470 ns at ss (run 031), and run 028 was not measured
that way. The project's own clock report failed one measure of ``wpc8``: the clk_rww skew at ss
was 0.699 ns against the specification's 0.6 ns, set by one tap
of the western arm of the clk_rww trunk whose net is routed over 1.76 mm (run 028). Setup and
hold are met with it, and sign-off's port skew passes. The README lists the other weak points.
