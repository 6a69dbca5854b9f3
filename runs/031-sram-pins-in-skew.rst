Run 031: the domain skew over every clock sink, on the released layouts
======================================================================

The requirements set 0.6 ns of skew within each domain and from clk_wr to clk_cfg, with no
exception for the SRAM macros. The clock report had measured each domain's skew, and the skew
from clk_wr to clk_cfg, over flip-flops only, while its insertion figure counted flip-flops and
macros. The tree clocked each SRAM clock pin from a tap of its own with no leaf and no delay
cells, one stage ahead of the flip-flops, so that the half-cycle read paths from ``dout0`` and
``dout1`` gained the difference.

Change
------

``scripts/clock_report.tcl`` takes each domain's skew and the skew from clk_wr to clk_cfg over
every clock sink, SRAM clock pins included, and lists the earliest and latest SRAM clock pin of
each domain. Nothing else changed.

Run
---

Both levels were built again from an empty build folder at commit ``bf0d462`` (release 1.2)
with ``make NUM_THREADS=6 clock_report`` and ``make LEVEL=wpc8 NUM_THREADS=6 clock_report``, the
report script being the changed one. The seven-track tree and global routing databases are bit
for bit those of run 026 (md5 ``abc643bc...`` and ``4650646c...``), so the layout is run 019's.
The eight-track tree and first ECO databases are those of run 030 (``b731ad3a...`` and
``02037fe9...``), so the layout is run 030's.

The report fails on both layouts, on the clk_wr skew and the skew from clk_wr to clk_cfg, and
passes every other measure. Extracted parasitics, late arrivals with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - clk_wr sinks, earliest to latest
     - Earliest SRAM clock pin
     - clk_wr skew
     - Skew clk_wr to clk_cfg
   * - wpc, ss
     - 1.735 to 3.205 ns
     - 1.735 ns, ``g_track[1]`` ``clk0``
     - 1.470 ns, FAIL
     - 1.258 ns, FAIL
   * - wpc, tt
     - 0.922 to 1.799 ns
     - 0.922 ns, ``g_track[1]`` ``clk0``
     - 0.877 ns, FAIL
     - 0.743 ns, FAIL
   * - wpc, ff
     - 0.608 to 1.198 ns
     - 0.608 ns, ``g_track[1]`` ``clk0``
     - 0.590 ns, pass
     - 0.498 ns, pass
   * - wpc8, ss
     - 1.687 to 3.183 ns
     - 1.687 ns, ``g_track[1]`` ``clk0``
     - 1.496 ns, FAIL
     - 1.370 ns, FAIL
   * - wpc8, tt
     - 0.894 to 1.777 ns
     - 0.894 ns, ``g_track[1]`` ``clk0``
     - 0.883 ns, FAIL
     - 0.811 ns, FAIL
   * - wpc8, ff
     - 0.589 to 1.180 ns
     - 0.589 ns, ``g_track[1]`` ``clk0``
     - 0.592 ns, pass
     - 0.538 ns, pass

Over flip-flops alone the same layouts give 0.531 ns at seven tracks and 0.388 ns at eight, at
ss, the figures of runs 019 and 030. At every corner of both levels the earliest clk_wr sink is
an SRAM clock pin, because an SRAM tap has no leaf and the balance left it undelayed. At ss the
SRAM clock pins arrive from 1.735 to 3.013 ns at seven tracks and from 1.687 to 2.926 ns at
eight.

Run 032 balances the SRAM clock pins with the flip-flops.
