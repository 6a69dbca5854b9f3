Runs 020 to 024: routing the eight-track floorplan
==================================================

Arrangement A of run 018 went on to the clock tree and global routing with
``make LEVEL=wpc8 NUM_THREADS=6 global_route`` (run 020). The tree database met every clock
limit on the placement estimate (``make clock_report`` with ``CLOCK_SPEF=none``):

.. code-block:: text

   clock_report (ss_100C_1v60): insertion              clk_wr     2220    1.701    3.145    3.145    3.500  pass
   clock_report (ss_100C_1v60): insertion              clk_rww    2520    2.098    2.653    2.653    3.500  pass
   clock_report (ss_100C_1v60): skew                   clk_wr     2204    2.817    3.145    0.328    0.600  pass
   clock_report (ss_100C_1v60): skew to clk_cfg        clk_wr     2767    2.817    3.266    0.449    0.600  pass
   clock_report (ss_100C_1v60): drv register skew      clk_wr      129    2.854    3.127    0.272    0.400  pass
   clock_report (ss_100C_1v60): port register spread   clk_wr      138    2.854    3.127    0.272    0.450  pass

Global routing stopped on GRT-0116 after 50 extra iterations with 7,188 overflows, 73% of them
on met1 and met2. Binned at 125 um, the overflow lies over the second macro column's two middle
rows and in the channels between them, x 1000 to 1700 um and y 500 to 1500 um, both horizontal
and vertical. Four rows leave the channels at 109% of plan, against 208% at seven tracks, and
the east-west traffic of all eight tracks passes that column on its way to the east logic.

Each later run put one fix on the run before, judged by the flow's own global routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Channels (read / read-write / read)
     - Overflow
   * - 020
     - arrangement A as placed
     - 87 / 143 / 88 um
     - 7,188 (met1 2,001, met2 3,245, met3 1,056, met4 886)
   * - 021
     - ``FLOOR_CHANNEL_MARGIN`` 20: the margins above and below the stack go to the channels
     - 121 / 191 / 122 um
     - 610, in the read-write channel of the second column and at its mouths
   * - 022
     - ``PLACE_DENSITY`` 0.42, since the cells of the channels use met1 and met2 for their pins
     - 121 / 191 / 122 um
     - 291 (met3 236)
   * - 023
     - ``FLOOR_CHANNEL_RW`` 180: the read-write channel, which held the rest, takes more height
     - 103 / 232 / 103 um
     - 187 (met3 156, met4 26, met2 5)

Run 021 gave no overflow to the read channels, so the read-write channel, which also carries
the clk_wr and clk_rww trunks on the clock layers, was widened.

Letting global routing end with run 023's overflow and leaving it to detailed routing did not
work: the first ``repair_design`` after global routing routes its changes incrementally and
stopped on GRT-0232 (routing congestion too high). That attempt was dropped with its script
change.

Run 024 gives global routing the whole of met3 and met4 (``PLACE_LAYER_ADJUST`` 0.45 0.35 0.00
0.00), which at seven tracks kept back 10% on each. Placement does not read the adjustment, so
run 023's placement and clock tree stand, and global routing was run on them with the new
setting. Run 023's tree database also meets the clock limits on the placement estimate at ss:
clk_wr insertion 3.230 ns, clk_rww 2.583 ns, skews 0.328 / 0.317 / 0.282 ns, clk_wr to clk_cfg
0.377 ns, ``drv_data`` register skew 0.204 ns, port register spreads 0.204 / 0.280 / 0.075 ns,
and every measure passes at tt and ff. Global routing ended without overflow after 41 extra
iterations:

.. code-block:: text

   Total          2544011        526266           20.69%             0 /  0 /  0

On the routed estimate after repair the worst setup slack is -2.26 ns at ss, TNS -4.58 ns, on
three SRAM read paths to the shaper (tracks 6 and 4). Of the -2.26 ns path, one repeater stage
takes 1.98 ns, which points at a long or detoured wire in the estimate. At seven tracks the same
estimate read -0.50 ns and the extracted layout, after the ECO, +0.09 ns. Hold is +0.07 ns in
func and +0.05 ns in shift.
