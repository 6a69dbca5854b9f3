Run 027: the clk_rww trunk split and the clock guides kept, wpc8
================================================================

Run 025 failed sign-off on the clk_rww trunk's western local driver, which drove ten taps
with up to 0.99 ns of slew at ss. This run rebuilt wpc8 from an empty build folder at commit
``a4fc955``'s flow through detailed placement (same stamps as run 025's inputs), and then
tried the clock tree and global routing stages three ways, each judged at the tree database
and at global routing before detailed routing was started.

Tree nets below are the trunk's local runs (``*_trunk_*``), express wires (``*_express_*``)
and taps (``*_tap_*``). Slews are the worst at the net's loads at ss on the placement or the
global routing estimate. Guide lengths are met3 plus met4 from the database.

A: run 025's tree again
-----------------------

``make LEVEL=wpc8 clock_report CLOCK_ODB=build/wpc8/cts.odb CLOCK_SPEF=none`` gives run 023's
figures exactly (clk_wr insertion 3.230 ns, clk_rww 2.583 ns). clk_rww's western arm reaches
about 1.45 mm from its root in one stretch of the common 1.8 mm segment, so its 29 taps hang
in three runs on local drivers that all stand at the root:

.. code-block:: text

   net                                 taps  span um  slew, placement  guides after global route
   clk_rww_core_trunk_down_0_0_clock     10      398  0.214            met3 400, met4 145
   clk_rww_core_trunk_down_0_1_clock     10     1098  0.491            met3 697, met4 124
   clk_rww_core_trunk_down_0_2_clock      9     1351  0.561            met3 1925, met4 1387 (0.922 ns)

The farthest run drives 1.35 mm of wire from the root, and global routing laid it over 3.3 mm.
That is run 025's failing net.

B: a segment of 1 mm for clk_rww
--------------------------------

``flow/clock_tree.tcl`` takes a segment per trunk (``CTS_TRUNK_SEGMENTS``), and wpc8 gives
clk_rww_core 1 mm. The western arm gets a second node and an express inverter, and no run of
clk_rww is longer than 0.83 mm. On the tree database:

.. code-block:: text

   net                                 taps  span um  slew, placement
   clk_rww_core_express_down_0_clock      2      671  0.237
   clk_rww_core_trunk_down_0_0_clock      8      318  0.218
   clk_rww_core_trunk_down_0_1_clock      8      637  0.320
   clk_rww_core_trunk_down_1_0_clock      7      603  0.207
   clk_rww_core_trunk_down_1_1_clock      6      681  0.216
   clk_rww_core_trunk_up_0_1_clock        9      827  0.391

The clock report on the placement estimate at ss passes every measure: clk_rww insertion
2.626 ns (2.583 in A), skew 0.333 ns, port register spread 0.267 ns; clk_wr and clk_cfg are
unchanged. After global routing every clk_rww run stays near its span, but a clk_wr run that
was fine in A came back long:

.. code-block:: text

   clk_wr_core_trunk_up_1_3_clock        11      760  met3 2201, met4 1580, 0.731 ns on the estimate

Probes in a copy of the stage showed the cause: after the first global route that net had 917 um
of met3 and met4 guides (0.302 ns), and 3,781 um after the first incremental route of the
repairs. No cell of the net moved. The incremental routes rip up and route again nets that
cross gcells which the repairs' new cells fill, and with met3 and met4 given whole to routing
(run 024) the tree nets in the read-write channel are among them. Which net comes back long
changes from run to run, so the split alone does not settle it.

C: the first route of the tree nets kept
----------------------------------------

``flow/global_route.tcl`` keeps the guides of every tree net after the first global route, and
where ``ROUTE_CLOCK_GUIDE_LIMIT`` is set (1.3 for wpc8) puts them back at the end of the stage
for each tree net whose guides grew beyond that factor while its pins stayed the same. Of 209
tree nets, five were put back and one was left:

.. code-block:: text

   global_route: clk_wr_core_tap_up_30_pin_clock grew from 41 to 55 um of guides, first route put back
   global_route: clk_wr_core_tap_up_49_pin_clock grew from 48 to 69 um of guides, first route put back
   global_route: clk_wr_core_tap_up_50_pin_clock grew from 41 to 69 um of guides, first route put back
   global_route: clk_wr_core_tap_up_51_pin_clock grew from 48 to 69 um of guides, first route put back
   global_route: clk_wr_core_tap_up_73_clock grew from 766 to 1242 um of guides, pins changed, left
   global_route: clk_wr_core_trunk_up_1_3_clock grew from 1166 to 4009 um of guides, first route put back

The worst tree net on the global routing estimate is then ``clk_wr_core_tap_up_67_clock`` at
0.720 ns, the tap of an SRAM clock pin about 1 mm from the trunk, which had 0.823 ns on the
first route already. The check compares pin names, not positions: the pin buffer of
``clk_wr_core_tap_up_50_pin_clock`` had moved 5.44 um in the repairs' legalization, outside
its restored guides, and detailed routing connected it without a warning. The timer's
global routing estimate has no parasitics for the five restored nets, so ``make
clock_report`` can't be read on this global routing database; the restored nets are judged on
the extracted layout below.

Global routing ended with 0 overflow, and detailed routing with 0 violations after 3
rounds of antenna repair. The flow went on from C through the ECO; its sign-off is run 028.
