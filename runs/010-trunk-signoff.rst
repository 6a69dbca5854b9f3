Run 010: routed sign-off of the clock trunks, with the ECO stage
================================================================

Run 010 is the first whole sign-off of the layout with the clock trunks of run 009, the
synthesis that keeps register names, the reset handshake acknowledges and the ECO stage after
detailed routing. It was made with ``make NUM_THREADS=6 gds`` from a clean checkout of commit
``4032751``, with build/ empty. The ECO's antenna step then changed twice (commits ``7df4917``
and ``ac350e2``, below), which redid only the ECO and what follows, since no other stage's inputs
changed. ``make NUM_THREADS=6 signoff`` was then run at commit ``776d436``.

Two earlier routed runs of the trunks were stopped or set aside, and their findings are folded
in here:

* The first, on the RTL and synthesis of run 006, named every clock tree net after the cell
  that drives it. The final netlist then declared a wire and an instance of one name, Yosys
  refused it for the power workload (``Cannot add cell `\clk_cfg_core_tap_down_0' because a
  signal with the same name was already created``), and 510 clock nets lost their parasitics.
  Nets now take a ``_clock`` suffix.
* In the second, ``repair_antennas`` stopped with a segmentation fault in
  ``grt::RepairAntennas::setDiodeLoc`` after the ECO, once in the ECO's session and once in a
  fresh one, on nets that the ECO had routed again to SRAM data pins. The ECO's antenna step
  now places a diode beside each pin over the rule itself and routes its net again (five
  diodes, one round, in run 010).

Results
-------

``make signoff`` ended with ``SIGNOFF FAIL``: 29 checks passed, ``electrical`` failed on its
pending row, and ``record`` failed because five figures had moved more than 2% from run 006's
(cell area +2.2%, power +5.4%, wire length +2.8%, hold slack and excepted endpoints). A whole
``signoff run signoff/wpc.toml --record`` on the same database then renewed
``runs/signoff.csv``.

.. list-table:: Sign-off figures, run 006 against run 010
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 010
   * - setup slack, ss, func and capture / shift
     - +0.65 / +3.50 ns
     - +0.57 / +2.35 ns
   * - hold slack, func, ss / tt / ff
     - +0.32 / +0.14 / +0.05 ns
     - +0.38 / +0.15 / +0.07 ns
   * - hold slack, shift, ss / tt / ff
     - -0.30 / -0.23 / -0.16 ns
     - +0.22 / +0.11 / +0.05 ns
   * - pins over the 0.75 ns slew limit, ss / tt
     - 69 / 1
     - 4 / 0
   * - RTL registers without a partner (``rtl``)
     - 253
     - 0
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - planted faults caught
     - none declared
     - 3 of 3
   * - static IR drop
     - 0.05%, every met5 strap a source
     - 0.46% (8.3 mV), fed at the 115 strap ends on the west and east edges
   * - power
     - 108.6 mW
     - 114.4 mW
   * - placed cells, cell area
     - 48,091, 383,313 um2
     - 49,299, 391,579 um2
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The four pins over the slew limit at ss are the clk0 pins of the g_track[3] and g_track[0] SRAMs
(0.89 and 0.85 ns) and din0[23] and din0[18] of the g_track[0] SRAM (0.89 and 0.78 ns). Both
clock pins are in the bottom row: their taps stand on the trunk in the read-write channel, and
the wire from each tap runs round a macro row to the pin. The two data nets also end in the
bottom-left SRAM, where the ECO's buffers left them over.

The ECO stage found 98 pins over the slew limit on the extracted layout, 90 nets over its
0.675 ns aim, and left two after three rounds of resizing and 15 nets split with a buf_8; it
tied the constant read-address bit 8 beside each of its loads. Functional hold needed no
repair. Shift hold was already positive on the extracted layout (+0.22 ns at ss, +0.02 ns at
ff), now that global route repairs it without the functional SDC's exceptions on the scan
ports, and the ECO added 60 hold buffers to reach its 0.05 ns margin at ff. Functional setup and
hold did not move.

Clock report
------------

``make clock_report`` on the extracted layout, against the tree database of run 009 (placement
estimate) and run 006 (extracted):

.. list-table:: Clock report at ss_100C_1v60
   :header-rows: 1

   * - Measure
     - Limit
     - Run 006
     - Run 009, tree database
     - Run 010, extracted
   * - insertion clk_wr / clk_rww
     - 3.5 ns
     - 6.36 / 4.14 ns
     - 3.08 / 2.70 ns
     - 3.55 / 2.75 ns
   * - skew clk_wr / clk_rww / clk_cfg
     - 0.6 ns
     - 0.46 / 0.51 / 0.35 ns
     - 0.31 / 0.33 / 0.21 ns
     - 0.87 / 0.38 / 0.32 ns
   * - skew clk_wr to clk_cfg
     - 0.6 ns
     - 0.46 ns
     - 0.28 ns
     - 0.88 ns
   * - ``drv_data`` register skew
     - 0.4 ns
     - 0.16 ns
     - 0.25 ns
     - 0.32 ns
   * - port register spread, clk_wr / clk_rww / clk_cfg
     - 0.45 ns
     - 0.33 / 0.48 / 0.14 ns
     - 0.27 / 0.29 / 0.08 ns
     - 0.39 / 0.20 / 0.26 ns

At tt and ff every measure passes (clk_wr skew 0.52 and 0.33 ns). The ss misses come from one
place: the latest clk_wr flip-flop is ``g_track[3].u_window/history[2]`` at 3.55 ns, in the
channel south of the bottom macro row, and the earliest is at 2.68 ns. Its tap stands on the
trunk in the read-write channel, and its wire runs round the macros to the window logic, while
the tap and leaf balance judged that wire on the placement estimate, which takes it straight.
The same detour gives the two SRAM clock pins of the bottom row their slew. A tap beside each
SRAM clock pin was tried in run 011 and not taken. The regions and SRAM pins behind the bottom
row need either a branch of their own down the west and centre channels or a balance on
global-route parasitics.

The project's scripts in ``make signoff`` passed on this database: scan shift through all 16
chains, capture pulses without and with clock delays at ss and ff, the hand-off checks of the
LEF, of the SDC of every mode and corner and of the Liberty at every corner, the abstract trial,
the four-state simulation of the RTL and of the final netlist (59 of 59 each), the FIFO stress
test and the proof of the surviving mutant. ``make clock_report`` failed as above. Not run: a
second thread count, and the views' port-slack and reference-arrival tables of the integration
notes, which still give run 006's figures.
