Run 030: wpc8 signed off at the flow with taps clear of the macros
==================================================================

Run 029's layout met every clock measure, but its first sign-off failed on one SRAM input slew,
and its build was lost with its machine before sign-off had judged the fourth ECO round that
mended it (``runs/029-wpc8-taps-clear-of-macros.rst``). This run builds commit ``1dbcf25`` again
from an empty build folder and signs it off.

Build
-----

``make LEVEL=wpc8 NUM_THREADS=6 gds`` in a checkout of commit ``1dbcf25`` whose build folder began
empty, on a new machine. Stage times: synthesis 34 s, global placement 18.6 min, detailed
placement 5.6 min, tree 1.8 min, global routing 8.9 min, detailed routing 19.3 min, the four
ECO rounds with their extraction and antenna passes 24 min, final database and GDS under a
minute; 1 h 17 min in all.

The tree stage moved 40 taps clear of the macros, and its database is bit for bit run 029's
(md5 ``b731ad3a...``). Global routing ended with 0 overflow (met1 30.1%, met2 23.8%, met3
17.1%, met4 10.0% of their resources) and -0.68 ns of setup at ss on its estimate. Detailed
routing ended with 0 violations. The databases after the first three ECO rounds are bit for bit
those of run 029 (md5 ``02037fe9...``, ``ac691106...``, ``c575f0cf...``), so this layout is run
029's with the fourth round added.

ECO rounds, on the extracted wires at ss (slow) and ff (fast), mode func:

.. code-block:: text

   round  setup ss before  hold ff before  pins over 0.75 ns before  repairs
   1      +0.346 ns        +0.070 ns       146                      97 resized, buffers
   2      +0.392 ns        +0.071 ns         4                      8 resized, buffers
   3      +0.392 ns        +0.071 ns         0                      2 resized, 3 nets buffered
   4      +0.392 ns        +0.071 ns         1                      3 resized

Each round repairs nets over its own margin of 0.675 ns; the third round's buffer ahead of five
data inputs of track 0's macro is the one whose routed load set the pin of round 4.

The fourth round found the one pin over the limit that the first sign-off of run 029 had
failed on, ``g_track[0].u_sram/u_macro/din0[16]``, and resized ``eco_slew_324532`` from
``buf_8`` to ``buf_12``, ``g_track[0].u_sram/wire19332`` from ``buf_12`` to ``buf_16`` and
``g_track[0].u_adapt/wire22847`` from ``buf_6`` to ``buf_8``; after it no pin was over and setup
and hold stayed at +0.392 and +0.071 ns. Its detailed routing ended with 0 violations and its
antenna check with 0 nets.

Sign-off
--------

In the repository on run 030's build, ``signoff run signoff/wpc8.toml -j 6 --record`` gave
``SIGNOFF PASS wpc8: 31 passed; not applicable: frozen, levels, record`` and wrote the wpc8 rows
of ``runs/signoff.csv``. A first attempt of it stopped at ``rebuilt`` alone, because the supply
feed points (``build/wpc8/wpc_power.toml``, which ``make signoff`` builds first) had not been
written; ``make LEVEL=wpc8 power_sources`` wrote them, equal to ``signoff/wpc8_power.toml``, and
the whole run was repeated. Both runs gave the same figures. ``signoff run signoff/wpc8.toml -j 6
--release`` then gave ``SIGNOFF PASS wpc8: 32 passed; not applicable: frozen, levels``.

.. code-block:: text

   setup, ss        +0.392 ns func and capture (track 6 SRAM read port to its shaper),
                    +1.074 ns shift
   hold, ss/tt/ff   func +0.355 / +0.159 / +0.079 ns, shift +0.290 / +0.125 / +0.051 ns,
                    capture +0.431 / +0.159 / +0.080 ns
   slew             no pin over 0.75 ns; worst 0.675 ns at ss (an SRAM address input of track 5)
   port skew, ss    0.159 / 0.119 / 0.097 ns on clk_wr / clk_rww / clk_cfg, clk_scan 0.359 ns
   IR drop          0.49% VDD (8.76 mV), 0.48% VSS, at track 5's macro
   power            134.0 mW on the bench's workload, 84.6 mW of it in the SRAMs
   DRC, LVS         0 markers of 236 rules; 544,952 instances, 52,381 nets and 370 ports compared
   antennas         0 nets
   exceptions       20,392 excepted of 34,972 timed endpoints
   goals            659.96 Mb/s, 8 tracks, 8 cycles, die 7.519e6 um2 (goal 7.38e6 to 7.84e6)

Project scripts of ``make LEVEL=wpc8 signoff``, run one after another on the same build beside
sign-off: ``scan_shift``, ``scan_shift_final`` (16 chains of 424 bits), ``clock_layers`` (528
tree nets, 515 leaf nets, none unmarked), ``capture_pulse`` and ``capture_pulse_sdf`` (200
phases at ss and ff), ``handoff`` (LEF, SDC and Liberty checks, 944 arcs within 1 ps),
``clock_report`` (every measure passes at ss, tt and ff, with run 029's figures: clk_rww skew
0.428 ns at ss, insertion 3.183 and 2.683 ns), ``worst_paths``
(``runs/030-wpc8-worst-paths.txt``), ``exceptions``, ``outline`` (45.7% routed; 45% gives
3498.31 x 2186.44 um), ``abstract_trial`` (ports +1.269 ns setup at ss, +0.076 ns hold at ff),
``four_state_netlist`` (63 of 63), the four-state simulation of the RTL, the FIFO stress test,
``host_write_state.sh`` and ``cfg_to_rww_idle.sh`` with and without ``--mutant``: all passed.
``make LEVEL=wpc8 image`` wrote ``doc/images/layout_wpc8.png``.

The pin table of the abstract (``scripts/check_lef.py --table``) equals run 028's, so the
integration notes' pins and straps stand; their clock table now gives run 030's figures. The
clk_cfg window of the integration notes was not read again on this layout.
