Run 017: release 1.0 from an empty build folder
===============================================

A clean checkout of commit ``c0bcd67`` was built with ``make NUM_THREADS=6 signoff`` from an
empty build folder, continued with the build of runs 014 and 015. ``signoff run`` in that
checkout gave ``SIGNOFF PASS wpc: 31 passed; not applicable: lock, frozen, levels`` (the
checkout stood apart from the lock, so the lock check had nothing to compare), and every
project script of ``make signoff`` passed. The final database, DEF and netlist equal run 016's
bit for bit, so every figure of run 016 stands for this build.

Run 017's databases also served as the reference for the review's findings:

* The 14 SRAM clock nets of its global routing, each a tap wire to a lone SRAM clock pin, hold
  3.4 mm of met2 and 0.8 mm of met1 guides, although the flow sets met3 and met4 for clocks.
  Global routing applies the clock layers only to a clock net that drives no register or macro
  clock pin, so those nets were routed as leaves. Every other tree net was marked as a clock
  net but for 13 nets around the test multiplexers and clk_scan, which insert_buffer had made.
* Its ECO databases hold seven cells that drive nothing: two clk_wr tap buffers of merged
  leaves, one slew repeater and four fanout buffers whose loads the repair had moved.
* Sign-off's ``synth_cells`` of 39,773 counts every cell of ``synth.v``. The flow's synthesis
  report gives 38,009 logic cells, which leave out its 1,744 buffers and 20 tie cells.
