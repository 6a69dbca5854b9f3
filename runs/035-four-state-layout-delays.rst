Run 035: four-state simulation of the final netlists with the layout's delays
=============================================================================

The four-state simulation of run 033's final netlist failed 2 of its 59 checks: the host's
reads of track 1's accumulators 0x40 and 0xc0 returned unknown data. The cells ran without
delay, and track 1's ``clk0`` pin sits behind delay cells that balance it with the
flip-flops, so its edge came a few delta steps after the updates of the flip-flops that drive
the SRAM's inputs, and the kit's model sampled their new values. A simulation without delays
can't judge such a netlist, so this run simulates the final netlists with the layout's own
delays. The layouts are unchanged: run 033's at seven tracks and run 030's at eight.

Method
------

``make four_state_netlist`` now runs the final netlist twice, with the SDF that the capture
pulse check writes from the extracted layout: at ss with the latest delay of each SDF triple
and at ff with the earliest. Icarus had not annotated the whole SDF of the seven-track netlist
after 40 minutes, because it finds each instance by a linear search of the flat top scope.
``scripts/four_state_delays.py`` therefore moves each of the 104,807 wire delays into a copy
of the netlist as a delayed assignment in front of its load pin, and writes each of the 44,616
cells' delays to a file of its own, which a ``$sdf_annotate`` call on that cell's scope takes
without a search. Annotation and simulation then take about 90 s a corner. The cell models keep
their specify blocks. Icarus takes no timing checks, so a setup or hold miss shows only where
it changes a value that the bench checks.

The bench presents each domain's inputs 1 ns after the domain's mean clock arrival, which the
SDF script now writes beside the SDF (at ss 2.445 ns on clk_rww and 2.929 ns on clk_cfg at
seven tracks), because the functional constraints time the inputs from that arrival.

The kit's SRAM model is used as it is, but two of its parameters, which the model itself calls
arbitrary, take the macros' timing view: the read data change after the falling clock edge,
0.388 to 0.509 ns after it at ss (the macro has a typical view only). ``DELAY`` becomes the
latest of those delays and ``T_HOLD`` the clock's high time plus the earliest. With the
model's own values, 3 ns and 1 ns after the rising edge, the timed runs fail for reasons that
the timing view does not have:

.. list-table::
   :header-rows: 1

   * - Run at ss
     - Model's values
     - Timing view's values
   * - wpc, ``DELAY`` 3 ns
     - 57 of 59: track 4's accumulators read wrong (its read paths have less than the 2.5 ns
       that the model adds)
     - 59 of 59
   * - wpc8, ``T_HOLD`` 1 ns
     - 59 of 63: tracks 1 and 2 read unknown accumulators (their ``clk0`` pins arrive at 1.61
       ns, 1.2 ns ahead of the flip-flops that take ``dout0``)
     - 63 of 63

Result
------

.. list-table::
   :header-rows: 1

   * - Final netlist
     - Without delays
     - ss, latest delays
     - ff, earliest delays
   * - wpc, run 033
     - 57 of 59
     - 59 of 59
     - 59 of 59
   * - wpc8, run 030
     - 63 of 63
     - 63 of 63
     - 63 of 63

.. code-block:: text

   four-state: delays of build/wpc/capture_sdf/ss_100C_1v60.sdf (max), inputs 3.4451 ns after
   clk_rww and 3.9294 ns after clk_cfg, SRAM read data unknown from 6.4397 ns after the rising
   edge to 0.5091 ns after the falling edge
   four-state: 20470.238 ns: read track 1 accumulator 40 = 0x00011804, expected 0x00011804
   four-state: 20664.174 ns: read track 1 accumulator c0 = 0x0000b004, expected 0x0000b004
   four-state: 59 passed, 0 failed

Track 1's SRAM keeps its hold at the inputs that the bench exercises. With its ``clk0`` wire
made later by hand in the timed netlist copies, the run passed at ss with up to 1.0 ns added
and failed the same two checks with 1.5 ns, and at ff passed with up to 0.4 ns and failed with
0.5 ns. Static timing at ff, read by hand on the same layout with the func constraints, has
0.279 ns of hold slack at that SRAM's ``clk0`` inputs (``addr0[0]``), against a library hold
of -0.056 ns, which the model, sampling at the edge, does not grant.

Sign-off
--------

``make signoff`` and ``make LEVEL=wpc8 signoff`` ran on both layouts at commit ``2420ae1``
and ``NUM_THREADS=6``, side by side, with ``signoff`` 1.6d. They started on the build folders
of run 033 (a second build of ``eec9f69`` from an empty folder, whose final database equals
the first bit for bit) and of run 030's layout at ``eec9f69``, and redid none of the layout
stages.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - Project scripts
   * - wpc
     - ``SIGNOFF PASS wpc: 31 passed; not applicable: frozen, levels, record`` (with
       ``--record``; the wpc rows of ``runs/signoff.csv`` came out equal to run 033's)
     - every one passes; the target ends with status 0
   * - wpc8
     - ``SIGNOFF PASS wpc8: 32 passed; not applicable: frozen, levels``
     - every one passes but the clock report: clk_wr skew 1.496 ns at ss and 0.883 ns at tt,
       clk_wr to clk_cfg 1.370 and 0.811 ns, against 0.6 ns, as in run 031

.. code-block:: text

   figures: ... setup_slack_ns=0.19699 hold_slack_ns=0.040584 ... power_mw=118.69 ...
   SIGNOFF PASS wpc: 31 passed; not applicable: frozen, levels, record

For wpc ``signoff run`` took 53 minutes and the project scripts 51 more, with the eight-track
level's run beside them.

Checks of the check
-------------------

- The same script without delays on run 033's netlist fails 2 of 59, as before.
- A copy of the ss SDF with one arc renamed (``IOPATH Z X`` on a buffer) makes Icarus print
  ``SDF ERROR ... Unable to match ModPath Z -> X``, and the script fails on it although the
  bench's checks pass.
- Track 1's ``clk0`` made 1.5 ns (ss) or 0.5 ns (ff) late fails the two track 1 checks
  (above).

Not done
--------

- The hand searches moved only track 1's ``clk0``, in steps of 0.1 ns at ff and 0.5 ns at ss.
- The whole SDF with its wire delays as ``INTERCONNECT`` entries was left running as a
  cross-check of the delayed assignments. It had printed nothing after 40 minutes, and after
  79 minutes it ended with status 0 and an empty log, which was not explained. The two ways
  were not compared.
- The clock's high time at each SRAM pin differs from half the period by the tree's rise and
  fall delays (a few tens of ps), which the model's ``T_HOLD`` does not follow.
