Run 029: wpc8 with its taps clear of the macros
===============================================

Run 028 missed one limit of the specification: the clk_rww skew on the extracted layout at ss,
0.699 ns against 0.6 ns. Its latest sinks hung on ``clk_rww_core_tap_down_16``, a tap of the
western arm's second stretch. The tap stood on the trunk line (y 1105 um) at x 1394 um, under
the third macro row's western column macro (``g_track[6]``, x 974 to 1657 um, y 1199 to
1616 um), and its four leaves lay at y 1665 um, in the channel beyond that macro. The router
took the tap's wire round the macro: 1.76 mm of guides (met3 1071 um, met4 674 um) for a span of
699 um, 0.375 pF, 0.574 ns of slew at the tap's output at ss and 2.310 ns there. The placement
estimate, which the tree stage's balance reads, had taken the wire as a straight 0.7 mm.

Change
------

``flow/clock_tree.tcl`` moves a tap of flip-flops along its trunk until the straight wire from
the trunk line across to its region's centre passes no macro with its halo; the tap then
stands 5 um (``CTS_MACRO_PIN_GAP``) past the halo of the macro that it would have crossed, on
the side nearer to it. The trunk's nodes and runs follow the moved taps as before. The setting
``CTS_TAP_CLEAR_MACROS`` names the trunks that do this: ``flow/wpc8.mk`` names all three, and
``wpc`` names none, since it met every clock limit routed. With the new script, ``make cts``
for ``wpc`` wrote a tree database bit for bit equal to run 026's (md5 ``abc643bc...``; it would
move 24 taps if the setting named its trunks).

Run
---

Run 028's build, copied with its stamps, went on with ``make LEVEL=wpc8 NUM_THREADS=6`` at this
flow from the tree stage: tree, global routing, detailed routing, the three ECO rounds, the
final database and the GDS. make found every earlier stage up to date. The tree stage was run
once without the setting's gate (every trunk moved) and once with it naming all three trunks;
both wrote the same database (md5 ``b731ad3a...``).

Tree database (placement estimate, ``make LEVEL=wpc8 clock_report CLOCK_ODB=build/wpc8/cts.odb
CLOCK_SPEF=none``), at ss: 40 of the 161 flip-flop taps moved, to the margin west of the first
macro column, to either side of the channel between the columns and to the east side of the
second column; three of them are clk_rww taps, the rest clk_wr. clk_wr insertion 3.193 ns (3.230 ns in run 028), clk_rww 2.626 ns (the same), skews
0.326, 0.333 and 0.282 ns, clk_wr to clk_cfg 0.412 ns, port register spread 0.243, 0.267 and
0.075 ns: every measure passes at ss, tt and ff.

Global routing: 0 overflow. The tap nets' guides, against run 028's global routing database:

.. code-block:: text

   tap nets, guides per layer (mm)   met1   met2   met3   met4
   run 028                            8.8   12.2   51.5   78.9
   run 029                            6.9    9.3   41.7   80.0

The largest ratio of a tap net's met3 and met4 guides to its span fell from 3.56 (a clk_wr tap,
562 um span, 2.0 mm of guides) to 2.21 (a clk_wr tap of 378 um). The region of run 028's late
tap now hangs on ``clk_rww_core_tap_down_15`` at x 1670 um, east of the macro: on the extracted
layout at ss its output has 0.398 ns of slew and 2.047 ns of arrival. The stage put back the
first route of five tree nets, that tap's net among them (its repairs' route had grown from
1.70 to 3.83 mm). Setup at ss on the global routing estimate was -0.676 ns on a track 6 SRAM
read path after the repairs (run 028: -0.463 ns on the same class of path).

Detailed routing: 0 violations, 0 antenna nets (21.5 minutes). ECO: setup at ss in func
+0.346 ns on the extracted wires before the first round and +0.392 ns after, hold at ff +0.070
ns; the clock repair found no late leaf and no single-load clock net over the slew limit in
any round; slew misses fell from 146 pins to 0 in the first round.

Clock report
------------

``make LEVEL=wpc8 clock_report`` on the extracted layout, at ss:

.. code-block:: text

   Measure                Clock      Pins   Min ns   Max ns Value ns Limit ns  Result
   insertion              clk_wr     2220    1.525    3.183    3.183    3.500  pass
   insertion              clk_rww    2520    2.039    2.683    2.683    3.500  pass
   insertion              clk_cfg     563    2.492    3.056    3.056        -  info
   skew                   clk_wr     2204    2.795    3.183    0.388    0.600  pass
   skew                   clk_rww    2520    2.256    2.683    0.428    0.600  pass
   skew                   clk_cfg     563    2.758    3.056    0.298    0.600  pass
   skew to clk_cfg        clk_wr     2767    2.758    3.183    0.425    0.600  pass
   drv register skew      clk_wr      129    2.827    3.063    0.236    0.400  pass
   port register spread   clk_wr      138    2.827    3.130    0.303    0.450  pass
   port register spread   clk_rww      73    2.290    2.499    0.209    0.450  pass
   port register spread   clk_cfg      97    2.773    2.880    0.107    0.450  pass

At tt the skews are 0.261, 0.252 and 0.173 ns, at ff 0.187, 0.154 and 0.109 ns; every measure
passes. ``make LEVEL=wpc8 clock_layers``: 528 tree nets (542 in run 028) and 515 leaf nets,
none unmarked; tree wire on the final database 3.2 mm on met1, 8.3 mm on met2, 43.2 mm on met3
and 76.1 mm on met4 (run 028: 6.1, 10.1, 47.9 and 72.6 mm).

Sign-off
--------

The project scripts of ``make LEVEL=wpc8 signoff`` all passed on this layout after three ECO
rounds, the clock report above among them.

``signoff run signoff/wpc8.toml -j 6 --record`` on it then gave ``SIGNOFF FAIL`` on one item,
``electrical``: the input ``g_track[0].u_sram/u_macro/din0[16]`` had 0.7588 ns of slew at ss, in
every mode, against the limit of 0.75 ns. Every other item passed, with setup at ss +0.392 ns,
hold +0.051 ns, 134.0 mW, 20,392 excepted of 34,972 timed endpoints and 45,471 cells at
synthesis. The third ECO round had put a ``buf_8`` (``eco_slew_324532``) ahead of five data
inputs of track 0's macro, with 0.233 pF of load; the round's own check came after its repair,
and no round was left to see the routed slew. That record's figures are not kept in
``runs/signoff.csv``, which holds the passing records.

Fourth ECO round: ``flow/wpc8.mk`` sets ``ECO_ROUNDS`` to 4, and the Makefile then runs one
more round of the same script on the third round's database, with its own extraction at ss
and ff. On this build the rounds one to three repeated bit for bit, and the fourth resized
``eco_slew_324532`` from ``buf_8`` to ``buf_12``, ``g_track[0].u_sram/wire19332`` from ``buf_12``
to ``buf_16`` and ``g_track[0].u_adapt/wire22847`` from ``buf_6`` to ``buf_8``; detailed routing
then ended with 0 violations, and the final database and GDS were written again. ``wpc`` keeps
three rounds, so none of its stamps changes.

A second ``signoff run --record`` and the project scripts were started on that database; the
machine was replaced before they ended and its build folders were lost, so the fourth round's
repairs were not judged by sign-off on this build. Run 030 builds the same flow again from an
empty build folder.
