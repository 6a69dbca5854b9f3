Run 028: sign-off of wpc8
=========================

Run 027's variant C went on with ``make LEVEL=wpc8 NUM_THREADS=6 signoff`` at the flow of commit
``479ca77`` through detailed routing, the three ECO rounds, the final database and the GDS,
and then ran the whole sign-off and the project scripts. Synthesis to detailed placement were
built in run 027 from an empty build folder at ``a4fc955``, whose inputs and settings for those
stages equal ``479ca77``'s, and copied into this run's folder with their stamps; the tree stage
and global routing were then built there with the flow changes of run 027, and make found
every earlier stage up to date. Detailed routing ended with 0 violations and
0 antenna nets. In this repository, on that build:

.. code-block:: text

   signoff run signoff/wpc8.toml --record
   SIGNOFF PASS wpc8: 31 passed; not applicable: frozen, levels, record
   signoff run signoff/wpc8.toml --release
   SIGNOFF PASS wpc8: 32 passed; not applicable: frozen, levels

Figures of the record (``runs/signoff.csv``): setup slack +0.142 ns at ss in func and capture
and +1.578 ns in shift; hold +0.069 ns at ff in func and +0.052 ns in shift; no pin over its
slew or load limit at any corner; IR drop 0.49% (8.8 mV); 134.2 mW on the bench workload;
43,433 logic cells after synthesis and 56,941 placed cells without fillers; die 3468.40 x
2167.84 um, 7.52 mm2, inside the locked goal; 20,208 excepted of 34,863 timed endpoints.

The ECO's first round took twelve delay cells out ahead of eleven late clk_wr leaves (3.23 to
3.58 ns before, 2.84 to 3.18 ns expected) and merged one leaf; its second round moved the sinks
of two more leaves. Slew misses fell from 75 pins to 7 in the first round and to 0 in the
second.

Project scripts
---------------

Every project script of ``make LEVEL=wpc8 signoff`` passed but one:

* ``make LEVEL=wpc8 clock_report`` on the extracted layout fails at ss on the clk_rww skew,
  0.699 ns against the specification's 0.6 ns (2.266 to 2.965 ns). Every other measure passes at
  every corner; clk_rww skew is 0.416 ns at tt and 0.267 ns at ff. The latest clk_rww sinks hang
  on ``clk_rww_core_tap_down_16``, a tap on the second stretch of the western arm whose net
  spans 699 um to four leaves and was routed with 1.76 mm of guides: 0.375 pF, 0.574 ns of slew
  and 0.598 ns through the tap, and 0.588 ns through its leaf. Its guides had not grown by 30%
  over the first route, so run 027's restore left them. The earliest sinks are the reset and
  flush synchronizers near the root. Sign-off's ``clocks`` check, which judges port skew against
  the lock, passes.

.. code-block:: text

   Measure                Clock      Pins   Min ns   Max ns Value ns Limit ns  Result
   insertion              clk_wr     2220    1.586    3.248    3.248    3.500  pass
   insertion              clk_rww    2520    2.049    2.965    2.965    3.500  pass
   skew                   clk_wr     2204    2.800    3.248    0.448    0.600  pass
   skew                   clk_rww    2520    2.266    2.965    0.699    0.600  FAIL
   skew                   clk_cfg     563    2.759    3.051    0.292    0.600  pass
   skew to clk_cfg        clk_wr     2767    2.759    3.248    0.489    0.600  pass
   drv register skew      clk_wr      129    2.886    3.088    0.202    0.400  pass
   port register spread   clk_wr      138    2.839    3.088    0.249    0.450  pass
   port register spread   clk_rww      73    2.300    2.509    0.209    0.450  pass
   port register spread   clk_cfg      97    2.773    2.882    0.109    0.450  pass

The others passed:

* scan shift on the stitched and on the final netlist: 16 chains (7 x 314/315 on clk_wr, 7 x
  359/360 on clk_rww, 2 x 280 on clk_cfg), 424 pattern bits each, the final chains traced and
  held to the stitched order;
* the capture pulses over 200 trigger phases, zero-delay and with clock delays at ss and ff;
* the hand-off views: the abstract check (81 VDD and 79 VSS met5 straps, two VDD straps in the
  band at the south edge), the Liberty arcs within 1 ps at every corner (944 arcs), the SDC port
  slacks in every mode and corner; and the abstract trial;
* clock layers: 542 tree nets and 512 leaf nets, none unmarked; tree wire 47.9 mm on met3 and
  72.6 mm on met4, 6.1 mm on met1 and 10.1 mm on met2;
* worst paths (``runs/028-wpc8-worst-paths.txt``), exceptions (20,208 endpoints in sum, as
  sign-off), outline (45.7% routed; 45% gives 3498.49 x 2186.56 um, 7.65 mm2, inside the goal);
* the four-state simulation on the RTL and on the final netlist (63 of 63 each), the FIFO
  stress test and the mutant proof.

The worst setup path runs from the RW read port of track 4's SRAM through 11 repeaters to
``g_track[4].u_shaper/entry[0]`` (+0.142 ns); the worst hold path is a clk_rww FIFO shift
from word 2 to word 3 of track 3 (+0.069 ns at ff).

A trial after the run
---------------------

To see whether smaller tap regions shorten the tap nets, the tree stage was run once more on
this run's detailed placement with ``CTS_TAP_SPAN`` at 350 um instead of 500 um, and judged on
the placement estimate only (not routed, not kept). clk_rww got 68 taps instead of 48, but its
longest tap net still spans 754 um (757 um before), because a tap stands on the trunk line and
its group can lie far across the channel; clk_wr insertion rose to 3.309 ns (3.230 ns). The
clk_rww skew is therefore set by the distance from the trunk to the farthest groups, not by
the size of the groups, and the next attempt is a tap placed towards its group or a shorter
route for the tap nets, not smaller regions.
