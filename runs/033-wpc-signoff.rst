Run 033: wpc signed off with its SRAM clock pins in the domain skew
===================================================================

Run 032's seven-track layout failed sign-off on one clk_wr leaf whose sinks the ECO had merged
from a late leaf: 29 sinks over 391 um, 159 ps of clock slew at tt against 150 ps.

Change
------

``flow/eco.tcl`` merges a late leaf's sinks into another leaf only where the merged group stays
within the leaf span of the tree (``CTS_LEAF_SPAN``, 200 um half-perimeter) as well as within
its count, and the ECO runs a fourth round at both levels (``ECO_ROUNDS``), for the reason
below. Commit ``eec9f69`` holds both, with run 032's flow.

Run
---

Run 032's build went on from its detailed routing with the merge limited: three ECO rounds, at
``NUM_THREADS=6``. The ECO's clock repair took delay cells out ahead of late leaves as before.
It merged 6, 7 and 2 late leaves without delay cells in its three rounds, and left 20, 15 and
12 such leaves where they were, because no leaf in time within 100 um had room for their sinks
within the count and the span. Setup at ss in func was +0.093 ns before the first round, on
``g_track[4].u_adapt/read_word[27]``, and +0.193 ns after the third, on
``g_track[3].u_shaper/entry[7]``; shift hold at ff +0.051 ns.

Sign-off of that result passed every check but ``electrical``: ``g_track[3].u_adapt/_2407_/A1``
and the antenna diode on its net were at 0.834 ns of slew at ss, against 0.75 ns. The net is
``eco_slew_net_718315``, whose driver the second and third rounds had taken from buf_8 to
buf_16, the largest data buffer, so no round was left to split its wire. A fourth round was
then run on the third round's result with the Makefile's own fourth-round recipe
(``make NUM_THREADS=6 ECO_ROUNDS=4`` on a target that runs ``$(ECO_FOURTH_ROUND)``): of two nets
still over the target it buffered 2 of the 4 loads of that net. Setup stayed +0.196 ns and
shift hold +0.051 ns. The final database and GDS followed with ``make``.

A second build of commit ``eec9f69`` with ``make NUM_THREADS=6``, from the same global
placement, redid the stitch, the tree and global routing for the new settings' names, ran the four ECO
rounds from detailed routing, and wrote the same databases bit for bit (tree md5
``f9a16fce...``, global routing ``ecc85d44...``, ECO ``7ba9ff53...``, final ``83a852b3...``), so
commit ``eec9f69`` builds run 033's layout.

``signoff run signoff/wpc.toml --record`` on the result:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc, lvs, antenna, ir, rtl, mutants, ...
   SIGNOFF PASS wpc: 31 passed; not applicable: frozen, levels, record

   setup_slack_ns=0.19699 hold_slack_ns=0.040584 clock_slew_ps=139.95 port_skew_ns=0.4414
   ir_drop_pct=0.469 power_mw=118.69 placed_cells=49410 timed_endpoints=30519
   excepted_endpoints=17366 wire_length_um=3.1811e+06

Clock report on the extracted layout, every sink counted:

.. code-block:: text

   Measure                Clock      Pins   Min ns   Max ns Value ns Limit ns  Result
   insertion              clk_wr     1956    2.552    3.414    3.414    3.500  pass
   insertion              clk_rww    2208    2.170    2.840    2.840    3.500  pass
   insertion              clk_cfg     515    2.588    3.196    3.196        -  info
   skew                   clk_wr     1956    2.822    3.414    0.593    0.600  pass
   skew                   clk_rww    2208    2.401    2.840    0.439    0.600  pass
   skew                   clk_cfg     515    2.863    3.196    0.332    0.600  pass
   skew to clk_cfg        clk_wr     2471    2.822    3.414    0.551    0.600  pass
   drv register skew      clk_wr      113    2.984    3.239    0.256    0.400  pass
   port register spread   clk_wr      121    2.846    3.239    0.394    0.450  pass
   port register spread   clk_rww      64    2.408    2.622    0.213    0.450  pass
   port register spread   clk_cfg      97    2.863    3.121    0.257    0.450  pass

   mean clk_cfg minus mean clk_wr 0.020 ns
   clk_wr   latest sink       3.414 ns  g_track[3].u_adapt/read_word[15]$_DFF_P_/CLK
   clk_rww  latest sink       2.840 ns  g_track[0].u_fifo/words[4][16]$_DFFE_PP_/CLK
   clk_cfg  latest sink       3.196 ns  u_status/drops_cfg[11]$_SDFFE_PN0P_/CLK
   clk_wr   earliest sink     2.822 ns  g_track[1].u_window/history[1]$_SDFF_PN0_/CLK
   clk_wr   latest sink       3.414 ns  g_track[3].u_adapt/read_word[15]$_DFF_P_/CLK
   clk_wr   earliest SRAM     2.931 ns  g_track[0].u_sram/u_macro/clk1
   clk_wr   latest SRAM       3.188 ns  g_track[6].u_sram/u_macro/clk1
   clk_rww  earliest sink     2.401 ns  g_track[2].u_measure/scaled[5]$_DFF_P_/CLK
   clk_rww  latest sink       2.840 ns  g_track[0].u_fifo/words[4][16]$_DFFE_PP_/CLK
   clk_cfg  earliest sink     2.863 ns  u_host/read_data[22]$_SDFFE_PN0P_/CLK
   clk_cfg  latest sink       3.196 ns  u_status/drops_cfg[11]$_SDFFE_PN0P_/CLK

The worst read path runs from ``dout1[7]`` of track 3 to its lookup register. Its multiplexer
stands 60 um from the pin, but the routed net leaves the met4 pin in a detour that global
routing's repair buffered:

.. code-block:: text

   func, worst read path at ss_100C_1v60: slack 0.197 ns (setup)
     Startpoint  g_track[3].u_sram/u_macro/dout1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
     Endpoint    g_track[3].u_shaper/entry[7]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)
     Launch      clk_wr fall at 6.060 ns, insertion 3.001 ns at g_track[3].u_sram/u_macro/clk1
     Capture     clk_wr rise, insertion 2.747 ns at g_track[3].u_shaper/entry[7]$_DFF_P_/CLK
     Arrival 13.957 ns, required 14.154 ns, setup time 0.457 ns
     Cell ns  Net ns  Time ns  Stage
       0.522   0.001    9.584  g_track[3].u_sram/u_macro/dout1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
       3.684   0.036   13.305  12 buffers and inverters, wire18140 to wire18083
       0.652   0.000   13.957  g_track[3].u_shaper/_0743_/X (sky130_fd_sc_hd__mux2_1)
                       13.957  g_track[3].u_shaper/entry[7]$_DFF_P_/D, data arrival

The project scripts of ``make signoff`` were run beside the sign-off command, in the same order:
scan shift on the stitched and the final netlist, clock layers, the capture pulses zero-delay
and with SDF at ss and ff, the hand-off views and their checks (LEF, SDC slacks in every mode
and corner, Liberty), the clock report, worst paths, exceptions, outline, the abstract trial,
the four-state simulation of the RTL (59 passed), the FIFO stress test, the host write proof
and the gain and clamp transfer's unit test on the RTL and on its mutant. All passed but one:

.. code-block:: text

   four-state: 20467.308 ns: read track 1 accumulator 40 = 0xxxxxxxxx, expected 0x00011804
   four-state: FAIL  track 1 accumulator 40 shows gain 88 and clamp 70
   four-state: 20661.245 ns: read track 1 accumulator c0 = 0xxxxxxxxx, expected 0x0000b004
   four-state: FAIL  track 1 accumulator c0 shows gain 88 and clamp 70
   four-state: 57 passed, 2 failed

The four-state simulation of the final netlist reads unknown data from track 1's accumulators,
and every other track reads its expected words; run 019's netlist passed 59 of 59. The
simulation runs the cells without delay, and track 1's ``clk0`` pin hangs behind a tap with two
leaf and several tap delay cells, so its clock edge comes in a later delta step than the
flip-flops that drive the SRAM's inputs, and the model samples their new values. A copy of the
script whose SRAM model samples its inputs 1 ps after the clock edge, run by hand on the same
netlist and not kept, passed 59 of 59. Sign-off's hold at the SRAM inputs is met at every
corner. The test stays as it is, and its failure is listed as a miss.
