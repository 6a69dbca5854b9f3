Run 019: SRAM clock pins buffered in the tree, clock nets marked, ECO setup repair
==================================================================================

Run 017 showed why global routing put clock wire on met1 and met2 although the flow sets met3
and met4 for clocks: the router keeps a clock net on the clock layers only while the net drives
no register or macro clock pin. The tree gave each SRAM clock pin a tap of its own on the
trunk, up to 1 mm away, and such a tap wire counts as a leaf, so the 14 SRAM clock nets were
routed as signal nets. Ten nets around the test multiplexers and clk_scan, which insert_buffer
had made, were not marked as clock nets at all (13 in the final database).

Commit ``6fda968`` changed the tree and the ECO, and run 019 rebuilt wpc from the clock tree
stage in a copy of run 017's build folder (``make NUM_THREADS=6 gds``, then ``make
NUM_THREADS=6 signoff``):

* A macro clock pin farther than 200 um from its tap gets a clkbuf_16 beside the pin (12 of
  the 14 pins), so the long wire is a tree net. Every net of the clock networks is marked as a
  clock net at the end of the tree stage.
* The ECO deletes every cell that drives nothing: the tap and repeater cells of merged leaves,
  and buffers whose loads the repair moved (six cells in run 019's second round, none left in
  the final database, against seven in run 017's).
* The ECO sizes up cells on paths that miss setup on the extracted wires, to 0.10 ns.

Global routing guides of the 14 SRAM clock nets that end on the pins, measured as the longer
side of each guide box on the global routing database:

.. list-table::
   :header-rows: 1

   * - Guides of the 14 SRAM clock leaf nets
     - Run 017
     - Run 019
   * - met1
     - 815 um
     - 294 um
   * - met2
     - 3404 um
     - 503 um
   * - met3 and met4
     - 5578 um
     - 315 um

The two pins that keep their direct tap wire (clk0 of tracks 1 and 4) hold most of what is
left. On the routed layout, ``make clock_layers``:

.. code-block:: text

   run 017: 406 tree nets, 412 leaf nets, 13 not marked as clock nets
   run 017: tree  met1 4344 um  met2 6605 um  met3 31707 um  met4 33978 um
   run 017: leaf  met1 37285 um  met2 32381 um  met3 2429 um  met4 2652 um
   run 019: 410 tree nets, 411 leaf nets, 0 not marked as clock nets
   run 019: tree  met1 3410 um  met2 7668 um  met3 33368 um  met4 36858 um
   run 019: leaf  met1 36612 um  met2 30170 um  met3 1685 um  met4 241 um

The tree nets' met1 and met2 are the pin stubs and vias of 410 nets; the 1.1 mm of trunk on
met1 that run 012 showed had no counterpart in run 017 or 019. The leaf wire on met3 and met4
fell from 5.1 mm to 1.9 mm, as the long SRAM wires became tree nets.

The first ECO of run 019, before the setup repair existed, found one path 0.23 ns late at ss:
the RW port of track 4 to ``g_track[4].u_adapt/read_word[26]`` through 16 repeaters, which
global routing's estimate had passed after its repair. That ECO was not taken. With the setup
repair each ECO round ends at +0.08 to +0.17 ns, and routing the resized cells takes back up
to 0.28 ns of it, so the result carries less margin than run 016's.

Result
------

``make signoff`` ran ``signoff run`` whole and every project script. Every check passed but
``record``, whose figures had moved: setup slack +0.093 ns against +0.565 ns recorded, and
17,496 excepted endpoints against 17,460, with 30,585 timed against 30,556. The cause of the
36 new excepted endpoints was not traced. Every project script passed, ``scan_shift_final`` included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 019
   * - setup slack at ss, func / shift
     - +0.565 / +2.35 ns
     - +0.093 / +2.355 ns
   * - hold slack at ff, func / shift
     - +0.068 / +0.054 ns
     - +0.060 / +0.055 ns
   * - clk_wr / clk_rww insertion at ss
     - 3.19 / 2.75 ns
     - 3.205 / 2.735 ns
   * - skew clk_wr / clk_rww / clk_cfg, clk_wr to clk_cfg
     - 0.51 / 0.38 / 0.32, 0.52 ns
     - 0.531 / 0.457 / 0.344, 0.556 ns
   * - port register spread clk_wr / clk_rww / clk_cfg
     - 0.39 / 0.20 / 0.26 ns
     - 0.445 / 0.307 / 0.262 ns
   * - cells that drive nothing, final database
     - 7
     - 0
   * - power at the workload
     - 114.2 mW
     - 114.07 mW

The clk_wr port register spread of 0.445 ns is 5 ps inside its limit.
