Integration notes for wpc
=========================

These notes are for you if you place ``wpc`` in the chip. Four copies serve a 32-track head.
Each copy is a hard block with its own outline, pins, power grid and timing views. Read the
port and register description in the interface document.

Outline and neighbours
----------------------

The block is a 1.6:1 rectangle with a south-east notch of 40% of its width by 45% of its
height. The notch holds the read front end and is free of cells, rows, routing and power. The
read-back pins (``clk_rww``, ``rst_rww_n``, ``rb_lol``, ``rb_*``) stand on the notch's north
face, so the front end reaches them without crossing the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk_wr``, ``rst_wr_n``, ``fmt_data``, ``fmt_valid``
   * - east, above the notch
     - ``drv_data``, ``drv_valid``
   * - notch, north face
     - ``clk_rww``, ``rst_rww_n``, ``rb_lol``, ``rb_sample``, ``rb_bit``, ``rb_valid``
   * - north, east of the macros
     - ``clk_cfg``, ``rst_cfg_n``, ``s_axi_*``
   * - south
     - ``clk_scan``, ``scan_en``, ``scan_mode``, ``scan_trigger``, ``scan_in``, ``scan_out``

Signal pins are on met2 and met3. The block routes signals on met1 to met4 and uses met5 for
power only, so you can route over it on met5 only where the block's power straps leave room,
and nowhere over the notch unless the front end allows it.

Power
-----

VDD and VSS reach the block on its met5 straps. Join them at the strap ends on the die edges,
which are the feed points that the block's static IR-drop figure assumes. The block's own
drop is held under 3% per rail with each SRAM taken at 6 mW. The drop of the chip grid up to
those strap ends adds to it, so the chip must keep its own share within what remains of the
chip's budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement on the chip
   * - clk_wr
     - 82.5 MHz
     - from the write synthesizer; the specification allows the block 3.5 ns of insertion
       delay through its controller at the slow corner, and the routed block has 6.36 ns
       (table below), which the chip's tree must match across the neighbouring blocks
   * - clk_cfg
     - 41.25 MHz
     - clk_wr / 2 from the same source, with every rising edge on a clk_wr rising edge; the
       block delays the clk_cfg root to match clk_wr within 0.6 ns
   * - clk_rww
     - 82.5 MHz, timed at 83.3 MHz
     - from the read front end's timing recovery, asynchronous to the others
   * - clk_scan
     - 25 MHz
     - from the tester; held low during an at-speed capture

The phase relation of clk_cfg and clk_wr is a requirement, not an option: the block times the
paths between them as ordinary synchronous paths and has no synchronizer there.

The routed block's clock insertion delays, from each clock port with the modelled port driver
and the 5% derate, read on the extracted layout of run 006, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_wr
     - 3.49 to 6.36 ns
     - 1.93 to 3.53 ns
     - 1.25 to 2.30 ns
   * - clk_rww
     - 3.28 to 4.14 ns
     - 1.79 to 2.29 ns
     - 1.17 to 1.50 ns
   * - clk_cfg
     - 5.43 to 6.36 ns
     - 3.00 to 3.53 ns
     - 1.98 to 2.33 ns

The low end of the clk_wr range is the SRAMs, which are clocked ahead of the flip-flops on
purpose. The port budgets of the interface count from the mean arrival at each clock's port
registers, so you balance the chip's tree to that mean rather than to the range.

Resets
------

Each domain has its own asynchronous reset port. The block synchronizes each one and releases
it at its own clock. Hold a reset for at least 1 ns. A reset that arrives while the domain's
clock is stopped acts once the clock runs again. In scan mode the domain resets follow their
ports directly.

Test
----

The block has sixteen scan chains, each within one clock domain, on ``scan_in[15:0]`` and
``scan_out[15:0]``. Shift with ``scan_mode`` and ``scan_en`` at 1 on ``clk_scan``. For an
at-speed capture set ``scan_en`` to 0, hold ``clk_scan`` low and raise ``scan_trigger``: each
of clk_wr and clk_rww then passes exactly two full-rate pulses into its domain.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty timing views at the slow, typical
and fast corners, the final netlist, the SPEF of each corner and the SDC of each mode.
``make handoff`` writes them from the final database, each Liberty view in a session of its
own corner. The notch carries routing obstructions on met1 to met5 over its whole area, and
no cell of the block stands within 1.38 um of its faces. The SRAM macros have a typical-only timing model, so the block's timing at the
slow and fast corners carries a 10% derate on them, and every figure that rests on that model
is an estimate.
