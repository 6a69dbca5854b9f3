Integrating wpc
===============

``wpc`` is a hard block of the write channel: the write precompensation and equalization
engine for seven tracks, with its own outline, pins, power grid and timing views. This guide tells you how to place it, feed it, clock it and time it
in the chip, and what its abstract leaves to you. The ports and registers are described in
Interface of wpc.

The layout is run 033. It has run 019's floorplan, pins, grid and constraints, and
clocks the SRAM clock pins with the flip-flops, with each SRAM read register placed at its
pin. It is built by commit ``eec9f69`` (the run record tells how). On it ``make signoff`` at
commit ``2420ae1`` (run 035) gave ``SIGNOFF PASS`` with 31 checks passed and
none failed, and every project script passed, the
clock report, the checks of the views, the abstract trial and the four-state simulation of the
final netlist with the layout's delays among them. No pin is over its slew,
capacitance or fanout limit at any corner. The clock arrivals and the sign-off
figures below come from run 033. The other figures (the view comparisons, the reference
arrivals and port slacks of the hand-off SDC, the clk_cfg window, the capture pulses, power
and the abstract trial) come from run 019, the earlier layout, and were not read again on run
033, so take the views that ``make handoff`` writes as the reference. The last section gives
the eight-track block's own figures. Figures that involve an SRAM path rest on the SRAM's
typical-only timing model and are estimates.

Views
-----

``make handoff`` writes the views under ``build/wpc/handoff`` from the final database and
checks them before it ends.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wpc.gds``
     - the flow's final GDS, with filler cells
   * - ``wpc.lef``
     - the abstract: size, pins, supply straps and obstructions
   * - ``wpc.v``
     - final netlist without supply pins, without taps and filler cells
   * - ``wpc.pg.v``
     - final netlist with supply pins and every cell, for layout versus schematic
   * - ``wpc_<corner>.lib``
     - Liberty timing view of the functional mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``wpc_<corner>.spef``
     - extracted parasitics of the block at each corner
   * - ``wpc_<mode>_<corner>.sdc``
     - the block's constraints in mode func, shift or capture at each corner, readable
       without any helper
   * - ``wpc_scan_chains.txt``
     - the scan chains, their ports, clocks and lengths

A line-by-line comparison outside make found the SPEF files of run 019 equal to sign-off's
own extraction at all three corners, but for the date and the divider. They name ``/`` as the
divider, and ``/`` also stands inside the flat instance names. OpenROAD reads them as they
are. Another reader may need the divider set to ``|``, as sign-off's copies have it.

Three scripts check the views on every ``make handoff``, and each fails on a bad input (run
007). ``scripts/check_lef.py`` holds the abstract to the interface's pin edges, the notch
and the supply straps. ``scripts/check_sdc_slacks.py`` compares every port's setup and hold
slack under the hand-off SDC with the slack under the block's own constraints, in each mode
at each corner. ``scripts/check_liberty.py`` compares every setup, hold and clock-to-output
arc of the Liberty view with the flat block's timing at that corner. ``make abstract_trial``
then places, routes and times the block in a small top from the LEF and Liberty alone (run
007). On run 019 all four pass. The SDC slacks agree within 0.002 ps in every mode at every
corner, and the Liberty arcs within 0.01 ps.

Outline, notch and pins
-----------------------

The block is 3246.68 by 2029.12 um with a notch of 1298.58 by 913.92 um in its south-east
corner, 40% of the width by 45% of the height. The read front end goes in the notch. The
block keeps the notch free of cells, rows, routing and power, with one exception: the met1
rail along the notch's north face reaches 0.24 um into it. Cells stand at least 1.38 um from
the notch's faces.

A LEF macro has a rectangular size, and the kit's technology LEF defines no overlap layer,
so the abstract cannot give the block an L-shaped outline. It shows the notch instead as a
region without obstructions on every layer: met2 to met4 are open over the whole notch and
met1 over all of it but the rail's 0.24 um. Your router therefore reaches the pins on the
notch's faces from inside the notch. Your placer still sees the full rectangle, so place the
read front end by hand, fixed, and let your placement check accept its overlap with the
block's bounding box. Keep the front end's own shapes at least the kit's spacing from the
block's rail on the north face and from the block's pins.

The abstract obstructs met1 to met4 over the rest of the block, so no chip wire crosses it on
those layers. Met5 carries only the block's supply straps, which are its supply pins. The
abstract leaves met5 open between the straps. The block's own signals on met4 run under them,
so put a routing blockage on met5 over the block unless you have checked the coupling.

Signal pins sit on met3 on the west and east edges and on met2 on the north and south edges
and on the notch's north face. The table below was generated by ``scripts/check_lef.py
--table`` from the abstract of run 019. Spans are pin centres along the edge, in the block's
own coordinates with the origin at its south-west corner.

.. Generated by scripts/check_lef.py --table from the abstract LEF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Span (um)
   * - ``clk_wr``
     - 1
     - west
     - met3
     - y 1342.66
   * - ``fmt_data``
     - 7
     - west
     - met3
     - y 608.26 to 1420.18
   * - ``fmt_valid``
     - 1
     - west
     - met3
     - y 610.98
   * - ``rst_wr_n``
     - 1
     - west
     - met3
     - y 1341.30
   * - ``drv_data``
     - 112
     - east above the notch
     - met3
     - y 925.14 to 1508.58
   * - ``drv_valid``
     - 1
     - east above the notch
     - met3
     - y 1197.14
   * - ``clk_rww``
     - 1
     - notch face
     - met2
     - x 1968.11
   * - ``rb_bit``
     - 7
     - notch face
     - met2
     - x 2196.73 to 3226.67
   * - ``rb_lol``
     - 1
     - notch face
     - met2
     - x 1986.97
   * - ``rb_sample``
     - 56
     - notch face
     - met2
     - x 2044.47 to 3207.81
   * - ``rb_valid``
     - 1
     - notch face
     - met2
     - x 2006.29
   * - ``rst_rww_n``
     - 1
     - notch face
     - met2
     - x 2025.15
   * - ``clk_cfg``
     - 1
     - north
     - met2
     - x 2489.75
   * - ``rst_cfg_n``
     - 1
     - north
     - met2
     - x 2499.87
   * - ``s_axi_araddr``
     - 16
     - north
     - met2
     - x 2480.55 to 3235.87
   * - ``s_axi_arready``
     - 1
     - north
     - met2
     - x 2494.35
   * - ``s_axi_arvalid``
     - 1
     - north
     - met2
     - x 2487.91
   * - ``s_axi_awaddr``
     - 16
     - north
     - met2
     - x 2483.31 to 3234.03
   * - ``s_axi_awready``
     - 1
     - north
     - met2
     - x 2509.07
   * - ``s_axi_awvalid``
     - 1
     - north
     - met2
     - x 2509.99
   * - ``s_axi_bready``
     - 1
     - north
     - met2
     - x 2510.91
   * - ``s_axi_bresp``
     - 2
     - north
     - met2
     - x 2511.83 to 2512.75
   * - ``s_axi_bvalid``
     - 1
     - north
     - met2
     - x 2513.67
   * - ``s_axi_rdata``
     - 32
     - north
     - met2
     - x 2514.59 to 2543.11
   * - ``s_axi_rready``
     - 1
     - north
     - met2
     - x 2544.03
   * - ``s_axi_rresp``
     - 2
     - north
     - met2
     - x 2544.95 to 2545.87
   * - ``s_axi_rvalid``
     - 1
     - north
     - met2
     - x 2546.79
   * - ``s_axi_wdata``
     - 32
     - north
     - met2
     - x 2547.71 to 2576.23
   * - ``s_axi_wready``
     - 1
     - north
     - met2
     - x 2577.15
   * - ``s_axi_wstrb``
     - 4
     - north
     - met2
     - x 2578.07 to 2580.83
   * - ``s_axi_wvalid``
     - 1
     - north
     - met2
     - x 2581.75
   * - ``clk_scan``
     - 1
     - south
     - met2
     - x 965.31
   * - ``scan_en``
     - 1
     - south
     - met2
     - x 779.47
   * - ``scan_in``
     - 16
     - south
     - met2
     - x 780.39 to 1669.11
   * - ``scan_mode``
     - 1
     - south
     - met2
     - x 967.15
   * - ``scan_out``
     - 16
     - south
     - met2
     - x 958.87 to 1942.35
   * - ``scan_trigger``
     - 1
     - south
     - met2
     - x 959.79

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
   * - clk_wr
     - west edge
     - 82.5 MHz
     - the chip's write synthesizer
   * - clk_cfg
     - north edge
     - 41.25 MHz
     - clk_wr divided by two at the source
   * - clk_rww
     - notch, north face
     - 82.5 MHz, timed at 83.3 MHz, at least 62 MHz
     - the read front end's timing recovery, asynchronous to the others
   * - clk_scan
     - south edge
     - 25 MHz
     - the tester, held low during an at-speed capture

Each clock runs from its pin through the block's own tree. The table gives the insertion
delay from the clock pin to the block's registers and macros, and the skew across every clock
sink of each domain, SRAM clock pins included, as ``make clock_report`` read them on the
extracted layout of run 033, with a ``sky130_fd_sc_hd__buf_4`` driving the pin and the 5%
derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, ss_100C_1v60
     - Insertion, tt_025C_1v80
     - Insertion, ff_n40C_1v95
     - Skew, ss / tt / ff
   * - clk_wr
     - 2.552 to 3.414 ns
     - 1.379 to 1.907 ns
     - 0.906 to 1.267 ns
     - 0.593 / 0.383 / 0.266 ns
   * - clk_rww
     - 2.170 to 2.840 ns
     - 1.154 to 1.547 ns
     - 0.745 to 1.001 ns
     - 0.439 / 0.271 / 0.177 ns
   * - clk_cfg
     - 2.588 to 3.196 ns
     - 1.429 to 1.777 ns
     - 0.951 to 1.180 ns
     - 0.332 / 0.196 / 0.128 ns

The specification allows 3.5 ns of insertion on clk_wr and clk_rww at ss and 0.6 ns of skew in
each domain and from clk_wr to clk_cfg. On run 033 the clock report passes every measure at
every corner. At ss the latest clk_wr sink sees 3.414 ns, the clk_wr skew is 0.593 ns and
the skew from clk_wr to clk_cfg is 0.551 ns. The tree is repaired on the extracted wires
after routing, in four rounds of the ECO stage, as the specification's section Clock tree
describes. Balance your tree to the arrivals above.

The Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the range
over every register and macro of a clock, without the pin's driver. They include the trigger
synchronizers of the clock controllers, which run on the clock ahead of its gate, so their
minimum is lower than the table's.

clk_cfg and clk_wr
~~~~~~~~~~~~~~~~~~

The block times every path between clk_wr and clk_cfg as an ordinary synchronous path, with
both clocks starting at zero and no synchronizer between them. Every clk_cfg rising edge must
therefore arrive at the block's clk_cfg pin together with a clk_wr rising edge at its clk_wr
pin. Inside the block the clk_cfg tree is delayed at its root so that the mean arrival of its
flip-flops lies 0.020, 0.017 and 0.014 ns after that of the clk_wr flip-flops at ss, tt and ff
(run 033, ``make clock_report``).

The slack of the paths between the two domains sets how far apart the two edges may arrive
at the pins. With clk_cfg arriving later than clk_wr by a positive amount, the paths into
clk_cfg lose hold slack. With clk_cfg arriving earlier, the paths into clk_wr lose hold
slack. Hold at ff binds.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_wr to clk_cfg, setup / hold
     - clk_cfg to clk_wr, setup / hold
     - clk_cfg may arrive at its pin
   * - ss_100C_1v60
     - 3.40 / 0.85 ns
     - 4.55 / 0.72 ns
     - 0.72 ns before to 0.85 ns after clk_wr
   * - ff_n40C_1v95
     - 8.87 / 0.23 ns
     - 9.47 / 0.19 ns
     - 0.19 ns before to 0.23 ns after clk_wr

No make target writes these slacks. They were read with OpenROAD's timer on the final
database of run 016, its hand-off SPEF and the hand-off SDC of mode func at each corner, and
they already hold the SDC's 0.05 ns hold uncertainty. The worst paths start and end at
flip-flops, not at the SRAMs. Keep the phase error between the two pins within the ff window
at every corner.

Port timing
-----------

The specification's port budgets are the external delays that the chip may take.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max
     - Output delay, max
   * - ``fmt_data``, ``fmt_valid``
     - clk_wr
     - 0.8 / 5.5 ns
     -
   * - ``drv_data``, ``drv_valid``
     - clk_wr
     -
     - 4.8 ns, 0.4 ns skew across the port registers
   * - ``rb_sample``, ``rb_bit``, ``rb_valid``
     - clk_rww
     - 1.0 / 6.1 ns
     -
   * - ``s_axi_*``
     - clk_cfg
     - 0.0 / 9.7 ns
     - 9.7 ns
   * - ``scan_in``, ``scan_out``
     - clk_scan, shift only
     - 0.0 / 16 ns
     - 16 ns

Inputs are taken as driven by a ``sky130_fd_sc_hd__buf_4`` and outputs as loaded with
15 fF. The minimum output delay is 0 ns.

Budgets and the clock at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A budget does not count from the clock edge at the block's clock pin. It counts from the
clock's arrival at a reference register inside the block: the register of that clock whose
arrival lies nearest the mean arrival of all the clock's registers, macros left out, at that
corner. The hand-off SDC states this with ``-reference_pin`` on every port delay, and its
header names the reference register and its early and late arrival. The timer takes the late
arrival for a maximum delay and the early one for a minimum delay. Seen from the clock edge
at the pin, a ``fmt_data`` bit must therefore arrive no later than the late reference
arrival plus 5.5 ns and no earlier than the early one plus 0.8 ns. For a ``drv_data`` bit,
the chip's capturing register counts as clocked at the late reference arrival one period
later, and the chip may take 4.8 ns of that period after the pin.

.. list-table:: Reference arrivals in the hand-off SDC of mode func, run 019 (early / late)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_wr
     - 2.6540 / 2.9351 ns
     - 1.4680 / 1.6228 ns
     - 0.9738 / 1.0764 ns
   * - clk_rww
     - 2.2822 / 2.5253 ns
     - 1.2293 / 1.3594 ns
     - 0.8033 / 0.8879 ns
   * - clk_cfg
     - 2.5847 / 2.8601 ns
     - 1.4357 / 1.5877 ns
     - 0.9541 / 1.0553 ns
   * - clk_scan, mode shift
     - 5.0612 / 5.5961 ns
     - 2.8272 / 3.1255 ns
     - 1.8675 / 2.0641 ns

The arrivals include the modelled ``buf_4`` that drives the clock pin (about 0.05 ns). The
reference register differs by corner, so the SDC is written once for each mode and corner.
Capture uses the func registers of clk_wr and clk_rww.

With these budgets the block's own ports had the slacks below in mode func (run 019, the
block's own constraints, identical under the hand-off SDC within 0.002 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, ss / tt / ff
     - Hold slack, ss / tt / ff
   * - ``fmt_*``
     - 3.70 / 4.86 / 5.36 ns
     - 1.48 / 1.17 / 1.03 ns
   * - ``drv_*``
     - 4.80 / 5.79 / 6.23 ns
     - 1.06 / 0.55 / 0.34 ns
   * - ``rb_sample``, ``rb_bit``, ``rb_valid``
     - 3.81 / 4.59 / 4.92 ns
     - 0.98 / 0.94 / 0.94 ns
   * - ``s_axi_*`` inputs
     - 8.46 / 11.03 / 12.06 ns
     - 0.41 / 0.17 / 0.08 ns
   * - ``s_axi_*`` outputs
     - 11.30 / 12.57 / 13.03 ns
     - 0.98 / 0.48 / 0.30 ns

In mode shift the ``scan_in`` ports meet hold with 0.35, 0.20 and 0.11 ns of slack at ss, tt
and ff, so they need no extra delay at the block's pins.

Liberty view
~~~~~~~~~~~~

The Liberty view holds one arc set for the functional mode at its corner. Every arc of a
budgeted port carries the block's own 5% derate and the 10% derate on the SRAMs, was timed at
the input slew that a ``buf_4`` gives the pin, and counts from the clock pin without the
pin's driver. Your own driver takes the driver's place. Output pins carry no capacitance,
because the clock-to-output tables already hold the block's wire to the pin, and the tables
have a point at exactly 15 fF. Set no further derate on the ``wpc`` instance. In OpenSTA,
give the view's cell ``set_timing_derate -cell_delay`` of 1.0 early and late.

``write_timing_model`` alone would give different arcs. It drops the SDC's derates and
counts the block's port wire into the output load a second time, so its arcs were up to 0.60
ns optimistic in setup and 0.46 ns in hold at ss (run 007). ``flow/views.tcl`` therefore
keeps the timer's model only as a frame and writes every figure from the flat block's own
timing. ``scripts/check_liberty.py`` found the result of run 019 within 0.01 ps of the flat
block at every corner.

Mind these limits of the view:

* The setup and hold arcs are single numbers, not tables of input slew. A pin driven much
  slower than a ``buf_4`` sees a longer internal delay than the view gives.
* Each output has one clock-to-output arc, the late one. A receiver's hold check against a
  block output is optimistic with the view, by up to 1.43 ns at ss and 0.54 ns at ff in the
  routed abstract trial of run 019. Check hold at the receivers of ``drv_*`` and ``s_axi_*``
  outputs with the flat netlist, the SPEF and the hand-off SDC, or keep that much hold margin
  there.
* The asynchronous inputs (``rst_*_n``, ``rb_lol``, ``scan_trigger``) and the scan ports
  carry no arcs. Constrain them at the top as the block does: each asynchronous input within
  12 ns of its source, without a hold check. Time scan shift and capture with the netlist,
  the SPEF and the SDC of those modes.
* The SRAM has only a typical timing model. The ss and ff views take it with a 10% derate,
  so every arc of a path through a macro is an estimate.
* The view knows nothing of the block's internal paths. Their slack is the block's own
  sign-off result.

Resets and status
-----------------

Each domain has its own asynchronous reset port, active low: ``rst_wr_n``, ``rst_cfg_n`` and
``rst_rww_n``. The block takes each through its own synchronizer. The domain reset asserts at
the first rising edge of the domain's clock after the port falls and releases at the third or
fourth rising edge after the port rises. A pulse of 1 ns or more is always taken. A reset
that arrives while the domain's clock is stopped acts within three edges once the clock runs.

A reset of one domain clears that domain alone. While a domain is in reset, no port behind it
accepts a transfer: the AXI ready outputs stay low during the clk_cfg reset, ``drv_valid`` is
0 and formatter bits are taken as 0 during the clk_wr reset, and read-back samples are
ignored during the clk_rww reset. After the clk_wr reset, the block clears all accumulators
in a sweep of 1024 clk_wr cycles. The SRAMs have no reset, so the host writes the tables
after power-up.

``rb_lol`` is the front end's loss-of-lock flag, high while unlocked and asynchronous. The
block synchronizes it and measures nothing while it is high. The host reads the block's state
in ``STATUS``: bit 0 while a sweep runs, bit 1 the synchronized ``rb_lol``, bit 2 while clk_wr
is in reset and bit 3 while clk_rww is in reset. The resets, ``rb_lol`` and ``scan_trigger``
reach only synchronizer inputs, and in scan mode the domain resets follow their ports
directly. Bound each of these inputs at the top to 12 ns from its source, without a hold
check, as the block's own constraints do.

Test
----

In functional operation hold ``scan_mode``, ``scan_en`` and ``scan_trigger`` at 0.

For scan shift, set ``scan_mode`` and ``scan_en`` to 1 and clock ``clk_scan`` at up to
25 MHz. Every domain then runs on clk_scan and the domain resets follow their ports. The
block has sixteen chains, each within one clock domain. The table was traced by
``flow/views.tcl`` on the final database of run 019 and is written to
``wpc_scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains (index of ``scan_in`` and ``scan_out``)
     - Length
   * - clk_wr
     - 1, 2, 3, 4, 5, 9, 14
     - 277 flip-flops each
   * - clk_rww
     - 0, 6, 7, 8, 10, 11, 13
     - 315 flip-flops each
   * - clk_cfg
     - 12 and 15
     - 256 flip-flops each

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, so a full load takes 315 clk_scan
cycles.

For an at-speed capture, set ``scan_mode`` to 1 and ``scan_en`` to 0, hold ``clk_scan`` low,
keep ``clk_wr`` and ``clk_rww`` running at full rate and raise ``scan_trigger``. The clock
controller of each of the two domains synchronizes the trigger and then passes exactly two
full-rate pulses into its domain. The cfg domain sits on clk_scan and gets none. Lower
``scan_trigger`` before the next capture. The capture pulse simulation of the final netlist
of run 019 showed two full-width pulses per domain in every one of 200 trigger phases and
none on the cfg domain, both without delays and with the clock network's delays from SDF at
ss and at ff.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. Both run as horizontal met5
straps, 1.6 um wide, every 27.2 um for each net, over met4 straps and met1 rails. The met5
straps are the block's supply pins. Each net has 74 straps: 41 above the notch run across the
whole width, and 33 below the notch's top end 1.6 um short of its west face. The met4 strap
ends on the north and south edges are pins as well.

Feed the block at the met5 strap ends: all 74 on the west edge and the 41 above the notch on
the east edge. The 33 straps beside the notch can be fed from the west edge only. Join your
grid to the straps on the same met5 tracks.

The specification's limit of 3% static drop per rail, with each SRAM taken at 6 mW, holds
from your supply to the block's cells, so the chip and the block share it. The block takes
1% of it. Sign-off's IR check feeds each net only at the 115 met5 strap ends on the west and
east edges (``signoff/wpc_power.toml``, written by ``make power_sources``), and it read 0.46%
(8.22 mV) on run 019 with 114.1 mW, 74.0 mW of it in the SRAMs. Both figures are estimates,
because sign-off takes the SRAM's power from its typical Liberty view alone. The remaining 2%
is the chip's, from its supply to the strap ends.

Notch and read front end
------------------------

The notch is the read front end's area, 1298.58 by 913.92 um in the block's south-east
corner, from x = 1948.10 um to the east edge and from the south edge to y = 913.92 um. The
block draws nothing in it but half of the met1 rail along its north face, up to 0.24 um deep,
and its signal pins stand on the north face just outside it. Keep the front end's shapes the
kit's spacing away from that rail, the pins and the block's cells, which stay at least
1.38 um from the faces. Route the front end's read-back wires up to the pins on the north
face on met2 and keep them inside the notch, because the block's obstructions close every
other approach. ``clk_rww`` and ``rst_rww_n`` enter at the west end of the face.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Event
     - Latency
   * - bit on ``fmt_data`` to its drive word on ``drv_data``
     - 8 clk_wr cycles on every track, ``drv_valid`` alike
   * - AXI register read or write, address handshake to first response edge
     - 1 to 2 clk_cfg edges
   * - AXI track read or write with clk_wr running
     - at most 8 clk_cfg edges
   * - AXI track access with clk_wr in reset
     - 1 to 2 clk_cfg edges, SLVERR
   * - AXI access at or above ``0x1000 + 0x800 * T``
     - 1 to 2 clk_cfg edges, DECERR
   * - domain reset port falling, rising
     - asserts at the 1st edge, releases at the 3rd or 4th edge of the domain's clock
   * - accumulator sweep after a clk_wr reset, ``CMD.clear`` or a new ``CTRL.k``
     - 1024 clk_wr cycles
   * - measurement FIFO flush after a reset of clk_rww or clk_wr
     - within 32 clk_rww cycles after the reset ends, with both clocks running
   * - GAIN or CLAMP write response to its use on clk_rww
     - within 32 clk_rww cycles

What the abstract leaves to you
-------------------------------

* The L-shaped outline: place the read front end by hand and accept its overlap with the
  block's bounding box.
* Met5 over the block: block it for your signals.
* Antennas: the abstract's pins carry no antenna values, so a chip net into a block input
  can break the antenna rule while the router's antenna check passes. Give each such net a
  diode beside the pin, or check the merged GDS.
* Hold at the receivers of the block's outputs, which the Liberty view's late arc hides.
* The asynchronous and scan ports, which the view does not time.
* The phase of clk_cfg against clk_wr at the pins, and your tree's balance against the
  block's insertion delay.
* The drop along the met5 straps to their feed points, which no IR figure of the block
  includes.
* The block's internal timing, which the views do not show: its sign-off result stands for
  it. Run flat timing with ``wpc.v``, the SPEF and the hand-off SDC where you need it.
* Layout versus schematic with ``wpc.pg.v``, and design rule checks across the block's edge
  and the notch's faces in the merged GDS.

The eight-track block, wpc8
---------------------------

``wpc8`` is the same top module at eight tracks (``make LEVEL=wpc8``). Everything above holds
for it unless this section gives its own figure. Its figures come from run 030, which passed
``signoff run signoff/wpc8.toml`` and every project script of its day, but whose clk_wr skew
over every sink misses the specification (run 031), so it is not signed off. Run 030 moved
taps of the clock trunks clear of the macros; its outline, pins and supply straps are those of
run 028 (release 1.1).

Views
~~~~~

``make LEVEL=wpc8 handoff`` writes the same files under ``build/wpc8/handoff``, with the same
names (``wpc.gds``, ``wpc.lef``, ``wpc_<corner>.lib`` and the rest), since the top module is
``wpc`` at both levels. Keep the two levels' views in separate libraries. The buses
``fmt_data``, ``drv_data``, ``rb_sample`` and ``rb_bit`` have eight tracks' width.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

The block is 3468.40 by 2167.84 um, 7.52 mm2, with a notch of 1387.36 by 976.48 um in its
south-east corner, 40% by 45% as at seven tracks. The abstract shows the notch and the
obstructions as above. The table below was generated by ``scripts/check_lef.py --table`` from
the abstract of run 028.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Span (um)
   * - ``clk_wr``
     - 1
     - west
     - met3
     - y 1033.94
   * - ``fmt_data``
     - 8
     - west
     - met3
     - y 460.02 to 1870.34
   * - ``fmt_valid``
     - 1
     - west
     - met3
     - y 873.46
   * - ``rst_wr_n``
     - 1
     - west
     - met3
     - y 987.70
   * - ``drv_data``
     - 128
     - east above the notch
     - met3
     - y 987.70 to 1651.38
   * - ``drv_valid``
     - 1
     - east above the notch
     - met3
     - y 1035.30
   * - ``clk_rww``
     - 1
     - notch face
     - met2
     - x 2101.05
   * - ``rb_bit``
     - 8
     - notch face
     - met2
     - x 2316.79 to 3448.39
   * - ``rb_lol``
     - 1
     - notch face
     - met2
     - x 2118.99
   * - ``rb_sample``
     - 64
     - notch face
     - met2
     - x 2172.81 to 3430.45
   * - ``rb_valid``
     - 1
     - notch face
     - met2
     - x 2136.93
   * - ``rst_rww_n``
     - 1
     - notch face
     - met2
     - x 2154.87
   * - ``clk_cfg``
     - 1
     - north
     - met2
     - x 2061.95
   * - ``rst_cfg_n``
     - 1
     - north
     - met2
     - x 1981.91
   * - ``s_axi_araddr``
     - 16
     - north
     - met2
     - x 1763.87 to 3457.59
   * - ``s_axi_arready``
     - 1
     - north
     - met2
     - x 1773.07
   * - ``s_axi_arvalid``
     - 1
     - north
     - met2
     - x 1773.99
   * - ``s_axi_awaddr``
     - 16
     - north
     - met2
     - x 1764.79 to 3455.75
   * - ``s_axi_awready``
     - 1
     - north
     - met2
     - x 1785.03
   * - ``s_axi_awvalid``
     - 1
     - north
     - met2
     - x 1780.43
   * - ``s_axi_bready``
     - 1
     - north
     - met2
     - x 1749.15
   * - ``s_axi_bresp``
     - 2
     - north
     - met2
     - x 1709.59 to 1714.19
   * - ``s_axi_bvalid``
     - 1
     - north
     - met2
     - x 1742.71
   * - ``s_axi_rdata``
     - 32
     - north
     - met2
     - x 1667.27 to 1748.23
   * - ``s_axi_rready``
     - 1
     - north
     - met2
     - x 1747.31
   * - ``s_axi_rresp``
     - 2
     - north
     - met2
     - x 1710.51 to 1716.03
   * - ``s_axi_rvalid``
     - 1
     - north
     - met2
     - x 1744.55
   * - ``s_axi_wdata``
     - 32
     - north
     - met2
     - x 1683.83 to 1836.55
   * - ``s_axi_wready``
     - 1
     - north
     - met2
     - x 1784.11
   * - ``s_axi_wstrb``
     - 4
     - north
     - met2
     - x 1740.87 to 1781.35
   * - ``s_axi_wvalid``
     - 1
     - north
     - met2
     - x 1779.51
   * - ``clk_scan``
     - 1
     - south
     - met2
     - x 968.07
   * - ``scan_en``
     - 1
     - south
     - met2
     - x 779.47
   * - ``scan_in``
     - 16
     - south
     - met2
     - x 780.39 to 1669.11
   * - ``scan_mode``
     - 1
     - south
     - met2
     - x 963.47
   * - ``scan_out``
     - 16
     - south
     - met2
     - x 958.87 to 1791.47
   * - ``scan_trigger``
     - 1
     - south
     - met2
     - x 959.79

The met5 straps keep the pitch and width of seven tracks. VDD has 81 straps and VSS 79: 79 of
each run from the west edge, 44 VDD and 43 VSS of them to the east edge above the notch and the
rest to the notch's west face. Two short VDD straps lie in the band between the south edge and
the first full strap, under each macro column of the south row, where they join the met4
straps that stop at the macro halos; they reach neither edge, so feed the block at the other
strap ends. Sign-off's IR check, fed at 123 VDD and 122 VSS strap ends
(``signoff/wpc8_power.toml``), read 0.49% (8.78 mV) with 134.2 mW, 84.6 mW of it in the SRAMs,
which are estimates for the reason given above.

Clocks
~~~~~~

The clock pins stand on the same edges: clk_wr on the west edge at 1034 um, clk_rww on the
notch's north face at 2101 um, clk_cfg on the north edge at 2062 um. ``make LEVEL=wpc8
clock_report`` on the extracted layout of run 030, with the same driver and derate as above and
the skew over every sink of a domain (run 031), reads:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, ss_100C_1v60
     - Insertion, tt_025C_1v80
     - Insertion, ff_n40C_1v95
     - Skew, ss / tt / ff
   * - clk_wr
     - 1.525 to 3.183 ns
     - 0.808 to 1.777 ns
     - 0.533 to 1.180 ns
     - 1.496 / 0.883 / 0.592 ns
   * - clk_rww
     - 2.039 to 2.683 ns
     - 1.098 to 1.467 ns
     - 0.728 to 0.959 ns
     - 0.428 / 0.252 / 0.154 ns
   * - clk_cfg
     - 2.492 to 3.056 ns
     - 1.385 to 1.704 ns
     - 0.919 to 1.127 ns
     - 0.298 / 0.173 / 0.109 ns

Insertion stays inside 3.5 ns at ss on clk_wr and clk_rww, but the SRAM clock pins arrive ahead
of the flip-flops, so the clk_wr skew misses 0.6 ns at ss and tt, and so does the skew from
clk_wr to clk_cfg (1.370 ns at ss, 0.811 ns at tt, 0.538 ns at ff). This layout is therefore not
signed off. The port registers spread by 0.303 (clk_wr), 0.209 (clk_rww) and 0.107 ns (clk_cfg)
at ss; sign-off's port skew, against the ports' mean, is at most 0.159 ns.
Balance your tree to the arrivals above, or to the Liberty view's clock tree arcs.

The window for clk_cfg against clk_wr at the pins, read as for seven tracks (OpenROAD's timer
on the final database of run 028 with its hand-off SPEF and the hand-off SDC of mode func; no
make target writes it), was not read again on run 030. On run 028 it was:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_wr to clk_cfg, setup / hold
     - clk_cfg to clk_wr, setup / hold
     - clk_cfg may arrive at its pin
   * - ss_100C_1v60
     - 3.17 / 1.12 ns
     - 3.12 / 0.72 ns
     - 0.72 ns before to 1.12 ns after clk_wr
   * - ff_n40C_1v95
     - 8.78 / 0.35 ns
     - 8.91 / 0.17 ns
     - 0.17 ns before to 0.35 ns after clk_wr

Hold at ff binds, as at seven tracks, and the window is narrower: keep the phase error between
the two pins within 0.17 ns early and 0.35 ns late. On run 028 the clk_cfg flip-flops' mean
arrival lay 0.134 ns before that of the clk_wr flip-flops at ss; on run 030 it lies 0.094 ns
before at ss, 0.035 ns at tt and 0.023 ns at ff (``make LEVEL=wpc8 clock_report``), so the window
of run 028 stands as an estimate for run 030 until it is read again.

Port timing
~~~~~~~~~~~

The hand-off SDC of each mode and corner gives the block's ports their slacks as the block's
own constraints do (``check_sdc_slacks`` passes at every mode and corner), and the Liberty
arcs agree with the flat block within 1 ps at every corner (944 arcs). The abstract trial
places, routes and times the block from its LEF and Liberty alone. Once routed at run 030's
views, its ports have +1.269 ns of setup slack at ss and +0.076 ns of hold slack at ff
(+1.541 and +0.069 ns on run 028's views).
