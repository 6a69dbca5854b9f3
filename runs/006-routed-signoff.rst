Run 006: clock trees, routing and the first whole sign-off
==========================================================

The flow now runs from RTL to a GDS in one chain (``make NUM_THREADS=6 gds``), and the whole
``signoff run`` was made on its result in all three modes at the three corners.

Clock trees
-----------

The first routed trial of the flow built the trees with the builder's defaults and split
every clock wire over 300 um afterwards. ``make clock_report`` read an insertion delay of
8.91 ns on clk_wr at ss and a clk_wr skew of 2.58 ns. The builder had left branches of up
to 1.1 mm unbuffered, and the wire repair then stacked up to seven buffers on some branches and
none on others.

Three changes brought every skew and spread within its limit:

* The builder now buffers its own branches every 1000 um, with clkbuf_8 and clkbuf_16 only.
  A clkbuf_16 drives a millimetre of met3 at ss with a slew of about 0.3 ns, while every stage
  costs about 0.4 ns, so long stages give the shortest tree. Before the leaf balance below,
  spacings of 250, 400, 600 and 1000 um gave clk_wr skews of 2.78, 1.90, 1.43 and 1.11 ns and
  insertion delays of 9.59, 7.68, 6.89 and 6.46 ns.
* The steps that measure arrivals (clk_cfg root delay, port registers, clk_scan balance) hold
  ``scan_en`` and ``scan_mode`` at 0 while they measure. With them free, the timer carried the
  data arrival of ``scan_en`` through each clock gate's test enable to every clock pin, which
  made clk_wr look 4.5 ns and clk_cfg 2.5 ns later than they were. The clk_cfg root had
  therefore been delayed 2.2 ns too much.
* A new step delays each early leaf buffer to within 0.25 ns of the domain's latest leaf. The
  sinks of buffers higher in the tree first get a leaf buffer of their own. The SRAMs are left
  out, because their read data leaves on the falling edge with half a cycle to its registers.
  Delaying them as well put two read paths 0.71 and 0.25 ns short at global route.

.. list-table:: ``make clock_report`` on the tree database, ss_100C_1v60
   :header-rows: 1

   * - Measure
     - Limit
     - First routed trial
     - Run 006
   * - insertion clk_wr
     - 3.5 ns
     - 8.91 ns
     - 6.37 ns
   * - insertion clk_rww
     - 3.5 ns
     - 4.84 ns
     - 4.07 ns
   * - skew clk_wr / clk_rww / clk_cfg
     - 0.6 ns
     - 2.58 / 2.26 / 0.97 ns
     - 0.32 / 0.33 / 0.32 ns
   * - skew clk_wr to clk_cfg
     - 0.6 ns
     - 2.21 ns
     - 0.37 ns
   * - ``drv_data`` register skew
     - 0.4 ns
     - 1.23 ns
     - 0.20 ns
   * - port register spread, worst clock
     - 0.45 ns
     - 2.51 ns
     - 0.28 ns

At tt and ff every measure passes. The insertion delays at ss stay over 3.5 ns. The
specification's clock-tree section breaks the latest clk_wr path down against its budget.

On the extracted layout the same script reads 6.36 ns and 4.14 ns of insertion at ss, skews of
0.46, 0.51 and 0.35 ns, and a clk_rww port register spread of 0.48 ns, 0.03 ns over its limit.

Routing
-------

Global routing ends with no overflow. Its repair aims 20% below the slew and load limits,
because the first sign-off run of this layout found 494 pins over the 0.75 ns slew limit at
ss where the estimate had passed them. After its functional repair, global routing reads the
shift constraints and repairs hold there too: in shift every domain runs on clk_scan, and the
pointer crossings between clk_wr and clk_rww then became paths of one clock that missed hold
by up to 1.22 ns. Clock wires are no longer split at global routing, because buffers added to
the balanced tree there put a clk_rww port register 0.57 ns off its clock's mean.

.. code-block:: text

   global_route: timing on the routed estimate, after repair
   worst slack max -0.60
   worst slack min 0.06
   global_route: shift hold before repair
   worst slack min -0.74
   global_route: shift hold after repair
   worst slack min 0.05

The setup miss in that estimate lies on two SRAM read paths into ``host_rdata`` of track 4,
whose nets detour through the read-write channel between the macro rows. Extraction put the
same paths at +0.65 ns. Detailed routing ends with 0 violations, and after three rounds of
antenna repair with a 10% ratio margin no net breaks the antenna rule (the first routed trial
left 4).

Sign-off
--------

``signoff run signoff/wpc.toml`` on this layout, in func, shift and capture at ss, tt and ff:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  clocks       24 of 24 items passed
   FAIL  electrical   22 of 28 items passed
         fail slew/func/ss_100C_1v60: 69 pins over; worst g_track[4].u_sram/u_macro/addr1[8] 1.234 ns
   FAIL  slack        60 of 63 items passed
         fail hold/shift/ss_100C_1v60: -0.29675 ns, scan_in[14] to u_cfg_to_rww/held[30]$_DFFE_PP_/SCD
   FAIL  rtl          3 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.65 ns
     - +2.70 ns
     - +3.58 ns
   * - hold slack, func
     - +0.32 ns
     - +0.14 ns
     - +0.05 ns
   * - hold slack, shift
     - -0.30 ns
     - -0.23 ns
     - -0.16 ns

IR drop is 0.05% with the supplies at every met5 strap end, power 108.6 mW in the bench's
workload (74.0 mW of it in the SRAMs, as their views and the specification's 6 mW each give
it), and the routed wire 2.90 m. The three failing checks stand in ``signoff/pending``.

Not done or not judged here:

* The shift hold misses come from ``scan_in`` ports into the first flip-flop of a chain. Global
  routing repaired them on its estimate, where they passed by 0.05 ns. A trial with a 0.4 ns
  margin on every shift hold path found 7,665 endpoints to buffer and was stopped.
* A second trial built the trees of clkbuf_16 alone, split clock wires over 800 um, aimed the
  repair 30% below the slew limit and gave the scan inputs alone 0.4 ns of extra hold margin
  (207 hold buffers). Sign-off then found 25 pins over the slew limit at ss but a worst of
  2.07 ns at read-address bit 8 of the g_track[4] SRAM, still 6 shift hold misses (worst
  -0.24 ns), and a new setup miss of 0.045 ns on an SRAM read path of track 3, so the flow
  keeps the settings of run 006.
* The remaining slew misses are nets that carry antenna diodes, clock branches driven by
  clkbuf_8 and read-address bit 8 of three SRAMs, which repair left over the limit for a reason
  not yet found.
* ``rtl`` cannot pair 253 RTL registers with the netlist (drop counters, pointer synchronizer
  stages, recoded state). A synthesis without state recoding, tried outside the flow, matched
  the outputs and SRAM inputs and left 1,772 register next states unmatched, so the flow keeps
  its synthesis.
* The capture pulse simulation of the final netlist passes over 200 trigger phases, without
  cell delays.
