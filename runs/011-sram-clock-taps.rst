Run 011: taps beside the SRAM clock pins, not taken
==================================================

Run 010 left two bottom-row SRAM clock pins over the slew limit at ss (0.89 and 0.85 ns),
because the taps that drive them stand on the trunk in the read-write channel and their wires
run round a macro row. Run 011 moved each SRAM pin's tap beside its pin, so that the long wire
ends on the tap's input and is driven by the stretch's local driver. The flow was otherwise that
of run 010, rebuilt from the clock tree stage on the same placement, and was judged with
``make clock_report`` on the extracted layout and ``signoff run --only electrical,slack,antenna``.

.. list-table:: Run 010 against run 011 at ss
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - pins over the 0.75 ns slew limit
     - 4, worst 0.89 ns (SRAM clk0)
     - 20, worst 0.80 ns (SRAM din0[23]); the SRAM clock pins pass
   * - setup slack, func
     - +0.57 ns
     - -0.07 ns, one SRAM read path of g_track[4]
   * - clk_wr insertion / skew
     - 3.55 / 0.87 ns
     - 3.51 / 0.73 ns
   * - clk_rww insertion / skew
     - 2.75 / 0.38 ns
     - 2.80 / 0.47 ns

The SRAM clock pins passed, but the stubs now loaded the local drivers of the near stretch, and
16 tap inputs on those runs came out at 0.75 to 0.79 ns. The SRAMs were clocked about one stage
later, which took 0.64 ns from the falling-edge read path of g_track[4]. The change was not
taken, and the flow stays that of run 010. A better fix gives the bottom-row regions and SRAM
pins a branch of their own down the west and centre channels, with its own driver at the node.
