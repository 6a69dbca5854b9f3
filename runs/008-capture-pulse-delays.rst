Run 008: capture pulses with clock network delays
=================================================

The capture pulse simulation had only run without cell delays, where a clock gate that opens in
the wrong phase can still pass whole pulses. ``make capture_pulse_sdf`` now writes an SDF file
from the routed database at ss_100C_1v60 and ff_n40C_1v95 after reading that corner's
extracted SPEF, annotates the netlist with it in Icarus, and runs the same 200 trigger phases.
This run used the routed database of run 006, its extracted SPEF files and a netlist written
from it with ``write_verilog``:

.. code-block:: text

   make capture_pulse_sdf NUM_THREADS=2 CAPTURE_ODB=<run 006>/final.odb \
       CAPTURE_SPEF=<run 006 SPEF>/{corner}.spef CAPTURE_NETLIST=<run 006 netlist>

Both corners took 2 min 22 s together: 26 s and 24 s for the SDF, 44 s and 47 s for the
simulation, of which 7 s is compilation. The run without delays takes 8 s.

Method
------

The sky130_fd_sc_hd models carry specify blocks when ``FUNCTIONAL`` is not defined, and Icarus
13 takes them with ``-gspecify``, the SDF wire delays with ``-ginterconnect`` and the largest
value of each triple with ``-Tmax``. The bench first runs eight clk_wr cycles in functional
mode, where every gate is open, and records at each probe the high and low width and the
delay of a free-running pulse. It then enters shift, leaves it for capture and triggers once
per phase. Every capture pulse must match the free-running pulse at its pin within 20 ps in
high and low width, and the second pulse must rise a full period after the first, within
20 ps. The probes are the three controller outputs and 28 leaf clock pins, among them the
reset register of each domain, as before. The sources have a 49% duty cycle and the periods of
the constraints, 12.121 ns and 12.004 ns (the bench had used 12.122 ns for clk_wr).

Four problems came up on the way.

* Icarus splits an SDF instance name at every period, escaped or not, so the generate names
  (``g_track[0].u_sram``) were not found. The run-time copies of the netlist and the SDF turn
  those periods into underscores, and the script checks that no two names become equal.
* Icarus stops reading the file at the SRAM's first bus arc,
  ``(IOPATH clk0 dout0[0] ...)``, with ``Invalid/malformed delay type``, and silently drops
  every cell after it. The SRAM model has no specify block, so its cells are left out.
* Annotation of the whole netlist took 12 minutes for its 44,657 cells alone. A sample of 100
  wires took about 5 s, so the 103,473 wires would add well over an hour. Only the clock
  networks (537 cells), the controllers (39 more) and the logic behind their enables and
  selects (17) keep their delays, with the 657 wires into those cells and into the probes.
  No other cell can change a clock pulse.
* The first simulation put the controller output 45 ps earlier than static timing. Icarus
  scaled every SDF wire delay by the bench's time unit of 1 ps instead of the netlist's 1 ns,
  so a 1 ns wire gave 1 ps. The bench now runs in 1 ns units and counts whole picoseconds.
  The SDF script also writes the static clock arrival at every clock pin in functional mode,
  and the simulation fails when a probe's free-running rising or falling edge lies more than
  10 ps from it. The largest difference is now 2.4 ps at ss and 2.8 ps at ff.

Results
-------

All 200 captures pass at both corners. Every capture pulse equals the free-running pulse at
its pin to the picosecond, so each minimum equals its maximum at a controller output. The
source pulse is 5.940 ns high and 6.181 ns low on clk_wr and 5.882 ns and 6.122 ns on clk_rww.

.. list-table:: Capture pulses over 200 trigger phases, run 006 database
   :header-rows: 1

   * - Corner
     - Domain
     - Pins
     - Pulses a pin
     - High (ns)
     - Low (ns)
   * - ss
     - clk_wr
     - controller output
     - 400
     - 6.065
     - 6.056
   * - ss
     - clk_wr
     - 17 leaf pins
     - 400
     - 5.604 to 5.885
     - 6.236 to 6.517
   * - ss
     - clk_rww
     - controller output
     - 400
     - 6.017
     - 5.987
   * - ss
     - clk_rww
     - 9 leaf pins
     - 400
     - 5.798 to 5.894
     - 6.110 to 6.206
   * - ss
     - cfg
     - controller output and 2 leaf pins
     - 0
     -
     -
   * - ff
     - clk_wr
     - controller output
     - 400
     - 5.996
     - 6.125
   * - ff
     - clk_wr
     - 17 leaf pins
     - 400
     - 5.913 to 5.993
     - 6.128 to 6.208
   * - ff
     - clk_rww
     - controller output
     - 400
     - 5.943
     - 6.061
   * - ff
     - clk_rww
     - 9 leaf pins
     - 400
     - 5.902 to 5.932
     - 6.072 to 6.102
   * - ff
     - cfg
     - controller output and 2 leaf pins
     - 0
     -
     -

.. code-block:: text

   capture_pulse: clk_wr, 18 probes, 2 full pulses in 200 of 200 captures, period 12.121 ns, first pulse at edge 4 in 181, edge 5 in 19 after the trigger
   capture_pulse: clk_rww, 10 probes, 2 full pulses in 200 of 200 captures, period 12.004 ns, first pulse at edge 4 in 183, edge 5 in 17 after the trigger
   capture_pulse: 31 probes against static timing, largest difference 2.4 ps, 0 over 10 ps
   capture_pulse: PASS, 200 phases, 2 full-width pulses per capture on clk_wr (18 probes) and clk_rww (10 probes), none on the cfg domain (3 probes) or between captures

Without delays the first pulse always came at the fourth edge after the trigger. With delays,
the trigger reaches the first synchronizer stage later than the clock does, so a trigger in
the last 1.2 ns (ss) or 0.5 ns (ff) before an edge is taken one edge later (19 and 17 of 200
phases at ss, 8 and 6 at ff). The pulses are the same either way.

The tree narrows the high phase by up to 336 ps at ss (u_rst_wr/rst_q on clk_wr), and the
free-running pulses show the same width, so this is the tree's duty-cycle distortion and not
the controller's.

Failing inputs
--------------

A netlist whose clk_wr gate is an ``and2_4`` without the latch, with the SDF changed to match
(the gate's own delays on both inputs), fails at ss. The enable, launched on a rising edge,
reaches the gate while the clock is high, so every capture gets a third, clipped pulse of down
to 1.48 ns:

.. code-block:: text

   capture_pulse: probe clk_wr u_ctrl_wr/u_mux/u_cell X, 600 pulses, high 1.481 to 6.065, low 6.056 to 6.056, free-running high 6.065 low 6.056 delay 0.898
   capture_pulse: FAIL, 200 of 200 captures wrong, 0 pulses outside a capture, 0 unknown values, 0 probes without a free-running reference

An SDF with the falling delay of the leaf buffer ahead of u_rst_wr/rst_q raised by 0.1 ns
passes the pulse check, because free-running and capture pulses widen alike, and fails the
comparison with static timing:

.. code-block:: text

   capture_pulse: probe u_rst_wr/rst_q$_DFF_P_ CLK, rising edge +0.3 ps and falling edge +98.1 ps from static timing
   capture_pulse: FAIL, the simulated clock edges differ from static timing, see .../static_timing.txt

Not checked
-----------

* Data cells and their wires keep zero delay, so the capture's data is not timed here. Static
  timing of the capture mode covers it.
* Icarus performs no timing checks, so a setup or width violation, and metastability of the
  trigger synchronizer, are not simulated.
* Only the largest value of each SDF triple is used, and the port driver's own delay is not
  in the SDF, so delays count from the port pin.
* The SRAM model has no timing, so an SRAM's clock is seen at its pin only.
* The wire delays depend on how Icarus scales them. The comparison with static timing at every
  probe guards against a change.
* This run used the layout of run 006. The clock trees of run 009 have not been simulated.
