Run 009: clock trunks in place of the tree builder
================================================

Run 006 met every skew limit but reached its latest clk_wr sink in 6.36 ns at ss on the
extracted layout, against the 3.5 ns limit, and its latest clk_rww sink in 4.14 ns. The tree
builder had rooted the register tree near the middle of its sinks, 1.6 mm east of the port, so
the clock first ran east in three repeaters and then spread back over the die in five levels.
Every clkbuf_16 stage costs 0.35 to 0.45 ns at ss, so the stage count decided the delay.

The trees are now built by ``flow/clock_tree.tcl``: a trunk from each test multiplexer along a
channel, taps on the trunk where their regions lie, and one level of leaf buffers (the
specification's clock tree section gives the structure and the stage budget). The trials below
were all built on the placement of run 006 and judged with ``scripts/clock_report.tcl`` on the
tree database at ss, with wires estimated from the placement. Each row keeps the changes of the
rows above it.

.. list-table:: Insertion delay and skew at ss on the tree database
   :header-rows: 1

   * - Trial
     - Change
     - clk_wr insertion
     - clk_rww insertion
     - Worst clock slew
     - Note
   * - 1
     - clkinv_16 trunk with a repeater every 1.5 mm, taps of at most 240 flip-flops within
       400 um, leaves of 24 within 120 um
     - 4.14 ns (latest leaf)
     - 3.21 ns (latest leaf)
     - 1.11 ns
     - 38 clkinv_8 taps on one stretch loaded the first inverter with 1.06 pF
   * - 2
     - express inverter from each node to the next, taps of 150 within 500 um, leaves of 30
       within 200 um, early taps delayed as a whole
     - 3.28 ns (latest leaf)
     - 2.99 ns (latest leaf)
     - 0.79 ns
     - delay cells fell from 1,361 to 202
   * - 3
     - stretches driven in their own polarity (clkbuf_16 near the root, clkinv_16 behind the
       express inverter), so every tap is a clkbuf_16
     - 3.12 ns
     - 2.80 ns
     - 0.83 ns
     - the near stretch drove 34 taps and 0.55 pF
   * - 4
     - as 3 with taps of 200 within 700 um
     - 3.23 ns (latest leaf)
     - 2.80 ns (latest leaf)
     -
     - larger taps drove more wire; not taken
   * - 5
     - a local driver for every run of 12 taps
     - 3.02 ns
     - 2.70 ns
     - 0.79 ns
     - one tap for both clock pins of a bottom-row SRAM drove wire round the macro
   * - 6
     - as 5 with runs of 8 taps
     - 3.18 ns
     - 2.83 ns
     -
     - more drivers loaded the multiplexer; not taken
   * - 7
     - a tap for each SRAM clock pin
     - 3.08 ns
     - 2.70 ns
     - 0.62 ns
     - taken

Trial 7 passes every measure of the clock report at ss, tt and ff on the tree database: skews
of 0.31, 0.33 and 0.21 ns at ss, clk_wr to clk_cfg 0.28 ns, ``drv_data`` register skew 0.25 ns
and port register spreads of 0.27, 0.29 and 0.08 ns. After the repair of the tree stage, setup
slack was +0.13 ns and hold slack +0.07 ns on the placement estimate.

Repair at every stage now keeps clock cells off the data nets (``DATA_DONT_USE``), since run 006
had strung clkbuf_2 repeaters along the nets from track 4's SRAM to ``host_rdata``.

Not checked here: the routed and extracted figures, which come with the next routed run, and
the trial figures at tt and ff for trials 1 to 6.
