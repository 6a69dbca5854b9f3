Run 018: eight-track floorplans at placement
============================================

Two arrangements of the eight macros were placed from the same synthesis (43,433 logic cells,
45,471 cells in all) in the 45% outline, 3468.40 by 2167.84 um with a notch of 1387.36 by
976.48 um, which the floorplan script sizes from the scan-inserted area as at seven tracks:

* A, two columns of four rows, the arrangement rule of the floorplan script at eight tracks
  (``FLOOR_MACRO_ROWS`` 4). The channels come to 109% of plan.
* B, two columns of three rows and a third column of two macros hung from the core's top above
  the notch (``FLOOR_MACRO_ROWS`` 3, ``FLOOR_THIRD_COLUMN_TOP`` core). Aligned with the rows, the
  third column's lower macro sat below the notch's north face at every die height, so the die
  grew to 3947 by 2467 um before it fitted; hung from the top, it fits the 45% outline.

Each was built with ``make LEVEL=wpc8 NUM_THREADS=6 detail_place timing`` at commit
``8781452``'s flow. ``make timing`` reports slack at ss on the placement estimate and after a
global route of the signal nets that allows congestion. The wire figures are straight-line
distances on the detailed placement, from the centre of an SRAM's read data pins to the
centre of its track's shaper cells and to its track's ``drv_data`` pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, two columns of four
     - B, third column above the notch
   * - longest SRAM to shaper
     - 1488 um
     - 1602 um
   * - longest SRAM to ``drv_data`` pins
     - 3548 um
     - 3507 um
   * - clk_wr port to the farthest macro clock pin
     - 2700 um
     - 3178 um
   * - WNS clk_wr / clk_rww / clk_cfg, placement
     - +2.13 / +3.00 / +4.03 ns
     - +1.15 / +3.27 / +4.64 ns
   * - WNS clk_wr / clk_rww / clk_cfg, global route
     - -1.10 / +1.17 / +2.24 ns
     - -3.81 / -1.51 / +3.77 ns
   * - global routing overflow
     - 5,393
     - 8,160
   * - where the overflow lies
     - over the second column's middle rows and their channels, x 1000 to 1700 um
     - round the third column, x 1500 to 2500 um, y 1000 to 2000 um

A is taken. It has the shorter read-data wires, the shorter clock path to the farthest macro
and the better slack, and a straight clk_wr trunk in its read-write channel reaches both
columns and the east logic. B's third column stands across the line that any east-west trunk
or bus would take through the middle of the die, and its overflow is the larger.

Neither routes as placed. A's channels are narrower than at seven tracks (109% of plan against
208%), because the fourth row takes the height, and its overflow sits in and over the second
column, where the east-west traffic of all eight tracks passes. The flow's own global routing of
A after the clock tree (run 020) stopped on GRT-0116 with 7,188 overflows, 73% of them on met1
and met2.
