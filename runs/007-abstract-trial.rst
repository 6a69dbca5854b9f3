Run 007: hand-off views and the abstract trial
==============================================

``make handoff`` and ``make abstract_trial`` ran on the routed database of run 006, with
``HANDOFF_ODB`` naming that database and ``HANDOFF_GDS`` the GDS that sign-off checked for
it. The views' own extraction gave SPEF files equal to sign-off's at all three corners but
for the date and divider lines. With three jobs the hand-off took 7 minutes and the trial
19 s.

Liberty view
------------

The first views were the timing model that ``write_timing_model`` writes. The new Liberty
check compared its arcs with the flat block's timing in the same session and failed at every
corner:

.. code-block:: text

   check_liberty: setup_rising  largest difference  595.229 ps, largest arc 0.302 ns at s_axi_arvalid rise_constraint
   check_liberty: hold_rising   largest difference  457.869 ps, largest arc 4.919 ns at s_axi_wstrb[0] fall_constraint
   check_liberty: rising_edge   largest difference  455.380 ps, largest arc 8.594 ns at s_axi_bvalid cell_rise
   check_liberty: FAIL, 873 differences in 872 arcs compared, tolerance 1.0 ps

The timer moves the SDC's derates aside while it builds the model, so its setup and hold
arcs hold neither the 5% derate nor the 10% on the SRAMs. Its clock-to-output arcs came out
smaller still, and an output pin carries the capacitance of the block's own port wire, which
the chip's timer adds to the load a second time. ``flow/views.tcl`` now keeps the model as a
frame and writes every figure from the flat block at the corner: setup and hold from each
port's slack against a zero delay at its clock, clock-to-output at each load of the table and
at the SDC's 15 fF, and the clock insertion range. It times the ports at the slew that the
SDC's ``buf_4`` gives them, without the driver's delay, and gives outputs no pin capacitance.
The asynchronous and scan ports lose their arcs, since they have no budget to check them by.

One timer behaviour cost a second round. After ``set_load`` on a port, OpenSTA went on using
the reduced network of the port's net from the load that it had first timed it with, so a
load of 15 fF read 3.4 ps early once 0.5 fF had been timed first. The views now read the SPEF
again after each change of load, which makes every table point equal to a fresh session's.

Abstract
--------

The earlier abstract obstructed every layer one row height (2.72 um) into the notch, so
that the wells and rails of the row along it stayed covered. The trial's global route of
that abstract ended without overflow, but the router's pin access then stopped:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_wpc/clk_rww (wpc).
   abstract_trial: pin access: FAIL, DRT-0073

The read-back pins stand on the notch's north face, and the band covered their only way in.
The abstract now opens each layer up to the block's own shapes on it, which leaves the whole
notch open on met2 to met4 and all of it but the met1 rail's 0.24 um on met1. The LEF check
fails on the earlier abstract for the same reason (its notch-face pins lie inside the
obstructed band).

Results
-------

.. list-table:: Liberty view against the flat block at ss_100C_1v60, and the trial's port slacks with the top's wires left out, largest difference
   :header-rows: 1

   * - Figure
     - Timer's model
     - Views of this run
   * - setup arcs
     - 595 ps
     - 0.008 ps
   * - hold arcs
     - 458 ps
     - 0.006 ps
   * - clock-to-output arcs at 15 fF
     - 455 ps
     - 0.007 ps
   * - trial, input setup / output setup / input hold slack
     - +597 / +432 / +460 ps
     - -1.8 / -0.2 / +1.6 ps

``scripts/check_sdc_slacks.py`` found the hand-off SDC of every mode and corner within
0.002 ps of the block's own constraints on every port, over 728 to 1254 slacks a mode. The
LEF check passed every pin edge, the notch on met1 to met4, and the supply straps (74 a net,
all ending on the west edge, 41 on the east edge above the notch).

Each check failed on a bad input. The SDC check failed on a copy of the func SDC at ss whose
``fmt_*`` delays had lost their reference pin (32 differences, up to 6.1 ns). The LEF check
failed on the timer's own abstract, which obstructs the notch, on a copy with ``drv_valid``
moved to the west edge, and on the earlier abstract. The Liberty check and the trial failed
on the timer's model as above, and the trial on the earlier abstract.

.. code-block:: text

   abstract_trial: global route: 342 nets, 0 places of overflow
   abstract_trial: pin access: 1026 access points on the block's pins, 0 pins without one
   abstract_trial: detailed route: 0 of 342 nets without wires, 0 violations
   abstract_trial: PASS

.. list-table:: Worst port slack of the trial top, with the top's wires left out and with its global route
   :header-rows: 1

   * - Check
     - Block, ss
     - Trial, ss
     - Trial routed, ss
     - Block, ff
     - Trial, ff
     - Trial routed, ff
   * - input setup
     - 3.678 ns
     - 3.678 ns
     - 3.662 ns
     - 4.882 ns
     - 4.882 ns
     - 4.902 ns
   * - output setup
     - 5.113 ns
     - 5.113 ns
     - 4.896 ns
     - 6.372 ns
     - 6.371 ns
     - 6.273 ns
   * - input hold
     - 0.322 ns
     - 0.322 ns
     - 0.293 ns
     - 0.047 ns
     - 0.047 ns
     - 0.043 ns
   * - output hold, not judged
     - 1.008 ns
     - 1.696 ns
     - 1.862 ns
     - 0.302 ns
     - 0.544 ns
     - 0.616 ns

The trial's top puts the block in a die 150 um larger on every side, ties every signal pin to
a port of its own name on the facing die edge and keeps the notch free of cells. The notch
pins' ports sit on the south edge under the notch, so their wires run through it. With the
top's wires left out, every budgeted port's slack stayed within 1.8 ps of the block's own
(the trial allows 5 ps). With
the global route, the top's wires and its clock wires to the block's pins moved them by up to
240 ps, the largest on ``rb_bit[2]`` and the clk_rww wire from the south edge.

Not judged or still open:

* The Liberty view has one clock-to-output arc, the late one, so the hold of the block's
  outputs reads up to 1.7 ns better at ss and 0.63 ns better at ff than the block's own.
  Integrating wpc, section Liberty view, has the receivers checked flat.
* The setup and hold arcs are single numbers at a ``buf_4``'s slew.
* The trial timed ss and ff only, with ports in place of the chip's registers, and the
  asynchronous and scan ports not at all.
* The views rest on run 006, whose sign-off is open, and the SRAM paths on its typical model.
* The block's share of the IR-drop limit (Integrating wpc, section Power) rests on a simple
  estimate of the drop along the met5 straps, which no run has measured.
