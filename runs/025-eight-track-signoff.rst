Run 025: first whole sign-off of wpc8
=====================================

Run 024's global routing went on through detailed routing, the three ECO rounds, the final
database and the GDS with ``make LEVEL=wpc8 NUM_THREADS=6 signoff`` at commit ``0146e6a``'s
flow. Detailed routing ended with 0 violations. ``signoff run signoff/wpc8.toml --record`` then
ran whole beside the project scripts, in a copy of the repository without the lock, and wrote
the wpc8 rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL wpc8 (not signed off): 27 passed; failed: antenna, clocks, electrical; not applicable: lock, frozen, levels, record

Setup slack is +0.052 ns at ss and hold +0.055 ns, throughput 659.96 Mb/s, die area 7.52 mm2
(inside the locked goal), power 134.2 mW. DRC, LVS, rtl, mutants, faults, coverage and IR pass.
What fails:

* ``electrical`` and ``clocks``: the clk_rww trunk's western local driver
  (``clk_rww_core_trunk_down_0_2``) drives ten taps with up to 0.99 ns of slew at ss, so their
  sinks come late. ``make clock_report`` on the extracted layout: clk_rww skew 0.802 ns against
  0.6 ns, clk_rww port register spread 0.789 ns at ss and 0.457 ns at tt against 0.45 ns, and
  sign-off's port skew 0.501 ns against 0.5 ns (``g_track[2].u_measure/level``). clk_wr is within
  every limit (insertion 3.308 ns, skew 0.511 ns), and clk_rww insertion is 3.007 ns. The ECO's
  clock repair treats clock nets of one load only, and the tree's stretch of up to 12 taps per
  local driver was set at seven tracks. A shorter stretch (``CTS_STRETCH_MAX_TAPS``) or trunk
  segment for wpc8 is the next attempt; it needs the flow from the clock tree stage again.
* ``antenna``: one net, ``g_track[4].u_shaper/net22240`` on met1, ratio 749 against 400.
* ``make handoff``: the abstract check counts 79 met5 straps ending on the west edge and 81 on
  the east side (44 above the notch, 37 at its west face), and fails; not read further.

Every other project script passed: scan shift on the stitched and the final netlist (424
bits), capture pulses zero-delay and at ss and ff, worst paths, exceptions, outline, the
four-state simulations, the FIFO stress test and the mutant proof.
