# wpc: write precompensation and equalization block

`wpc` is the write precompensation and equalization block of a multi-track tape write
channel, in sky130hd. It takes one NRZI channel bit per track and cycle from the formatter,
looks up a precompensation entry for every transition in a per-track SRAM, adds per-track and
per-polarity offsets and drives a 16-bit word per track to the write driver at 82.5 MHz. A
read-back path on its own clock measures the timing error of each written transition and
adapts the table entries. A host reaches tables, accumulators and status over AXI4-Lite.

The same RTL is built at two levels, with the same top module, ports, clocks, modes and
corners. The define `WPC_TRACKS` sets the track count, and `make LEVEL=wpc8` selects the
eight-track level.

The design is signed off when one `make signoff` run gives `SIGNOFF PASS` at every level and
every project script of that target passes. Until then each miss stands in `signoff/pending`
with its figure, a project script's under a key without a colon. `wpc` passes all of it on run
033's layout (run 035, on a build that a rebuild from an empty folder had matched bit for bit). `wpc8` misses its clk_wr skew, so the design is **not signed off**.

| Level | Tracks | Throughput | SRAM macros | Configuration | Build folder | State |
|---|---|---|---|---|---|---|
| `wpc` | 7 | 577.5 Mb/s | 7 | `signoff/wpc.toml`, `design.json` | `build/wpc` | passes: run 033's layout (commit `eec9f69`), sign-off and every project script in run 035 (commit `2420ae1`) |
| `wpc8` | 8 | 660 Mb/s, for a 32-track head served by four blocks | 8 | `signoff/wpc8.toml`, `design8.json`, `flow/wpc8.mk` | `build/wpc8` | not signed off: on run 030, which it builds, the clk_wr skew over every sink is 1.496 ns (run 031), listed in `signoff/pending` |

## wpc, seven tracks

![Routed layout at seven tracks](doc/images/layout.png)

The picture shows the routed layout of run 033 without its filler cells, power grid and
signal wires: seven SRAM macros in the west part, logic in the channels and east of the
macros, the clock trunks, taps and leaves of clk_wr, clk_rww and clk_cfg on met1 to met4, and
the south-east notch kept free for the read front end. `make image` writes it.

The level passes sign-off. Run 033 is built by commit `eec9f69` from run 031's global
placement (the inputs of run 026): its tree clocks the SRAM clock pins with the flip-flops, so
the domain skews count every clock sink, each SRAM read register stands beside its pin, and
its ECO holds leaf merges to the leaf span and runs four rounds (`runs/032-sram-clock-balanced.rst`,
`runs/033-wpc-signoff.rst`). On that layout `make signoff` at commit `2420ae1` (run 035,
`runs/035-four-state-layout-delays.rst`) gave `SIGNOFF PASS wpc: 31 passed; not applicable: frozen, levels, record` (with `--record`,
whose wpc rows of `runs/signoff.csv` came out equal to run 033's), and every project script of the target passed, the four-state
simulation of the final netlist with the layout's delays at ss and ff among them. Run 031 measured the
earlier layout, run 019, at 1.470 ns of clk_wr skew once the SRAM clock pins count
(`runs/031-sram-pins-in-skew.rst`); release 1.0 was run 016. The figures below come from run 033 unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | tracks x 82.5 Mb/s | 577.46 Mb/s at 7 tracks | bench `workload` |
| Latency, bit to driver pin | at most 9 cycles, equal on all tracks | 8 cycles on every track | bench `latency` |
| Cells | about 37,000 (ceiling 74,000) | 38,009 logic cells after synthesis (sign-off's `logic_cells`; its `synth_cells` of 39,773 also counts 1,744 buffers and 20 tie cells), 49,410 placed with fillers left out | sign-off `size` |
| Setup slack, ss, every mode | not negative | +0.197 ns (func and capture), +2.372 ns (shift) | sign-off `slack` |
| Hold slack, ff, func / shift | not negative | +0.060 / +0.041 ns | sign-off `slack` |
| Slew and load | 0.75 ns, and each pin's load limit | no pin over at ss, tt or ff | sign-off `electrical` |
| Insertion delay, clk_wr / clk_rww, ss | at most 3.5 ns | 3.414 / 2.840 ns | `make clock_report`, extracted |
| Skew in each domain, ss | at most 0.6 ns, every sink | 0.593 / 0.439 / 0.332 ns on clk_wr / clk_rww / clk_cfg, SRAM clock pins included | `make clock_report`, extracted |
| Skew clk_wr to clk_cfg, ss | at most 0.6 ns, every sink | 0.551 ns | `make clock_report`, extracted |
| `drv_data` register skew, ss | at most 0.4 ns | 0.256 ns | `make clock_report`, extracted |
| Port register spread, ss | within 0.45 ns | 0.394 / 0.213 / 0.257 ns on clk_wr / clk_rww / clk_cfg | `make clock_report`, extracted |
| Clocks at tt and ff | the same limits | every measure passes (clk_wr skew 0.383 / 0.266 ns) | `make clock_report`, extracted |
| Outline | 1.6:1 with a 40% x 45% south-east notch | 3246.68 x 2029.12 um, 1.600, notch 40.0% x 45.0% | run 004 |
| Utilization | 45% of the core less the notch | 45.5% routed (run 019) | `make outline` |
| Outline that 45% gives | within 2% of 3260.40 x 2037.75 um (locked goal on the area) | 3264.82 x 2040.51 um (run 019); the present outline, 6.588 mm2, lies within the goal | `make outline`, sign-off `goals` |
| IR drop | under 3% per rail | 0.47% (8.4 mV), with 118.7 mW, 74.0 mW of it in the SRAM macros | sign-off `ir`, `power` |
| DRC, LVS, antennas | clean | 0, clean, 0 nets | sign-off `drc`, `lvs`, `antenna` |
| RTL against the final netlist | every register paired and proved | 7 of 7 items | sign-off `rtl` |
| Bench coverage | 90% lines and branches | 100% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Planted faults | each caught | 3 of 3 | sign-off `faults` |
| Scan chains | 16, balanced, each within one domain | 16 chains of 277 (clk_wr), 315 (clk_rww) and 256 (clk_cfg) flip-flops shifted on the stitched and on the final netlist, the final chains traced and held to the stitched order | `make scan_shift`, `make scan_shift_final` |
| Capture pulses | two per capture on clk_wr and clk_rww, none on cfg | PASS over 200 trigger phases, zero-delay and with clock delays at ss and ff | `make capture_pulse`, `make capture_pulse_sdf` |
| Four-state simulation | no control output unknown after reset | 59 of 59 checks on the RTL, and on the final netlist with the layout's delays at ss and at ff (run 035) | `make four_state`, `make four_state_netlist` |
| Hand-off views | read on their own and agree with the block | LEF, SDC and Liberty checks pass, abstract trial passes | `make handoff`, `make abstract_trial` |

The worst paths of each mode, with their main stages, and the worst path from the SRAM read
data pins are in `runs/033-worst-paths.txt` (`make worst_paths`). The worst setup path of func and capture is an SRAM read: from `dout1[7]` of track 3 through
12 buffers, on the routed detour of its pin's net, to `g_track[3].u_shaper/entry[7]` (+0.197 ns),
with that SRAM's clock pin balanced with the flip-flops. It and the clk_wr skew over every sink
(7 ps inside the limit) are the tightest figures of the layout.

## wpc8, eight tracks

![Routed layout at eight tracks](doc/images/layout_wpc8.png)

`wpc8` is the same top at `TRACKS` = 8, with eight SRAM macros in two columns of four, for the
32-track head that four blocks serve. The picture shows the routed layout of run 030 as the
one above: the macros in the west part, logic in the channels and east of the macros, the
clock trunks of clk_wr and clk_rww along the read-write channel and the clk_cfg trunk, and the
notch. `make LEVEL=wpc8 image` writes it.

The block is **not signed off**. Run 030 built commit `1dbcf25` with `make LEVEL=wpc8
NUM_THREADS=6 gds` from an empty build folder, and on its build `signoff run
signoff/wpc8.toml --record` gave `SIGNOFF PASS wpc8: 31 passed; not applicable: frozen, levels,
record`, `--release` gave `SIGNOFF PASS wpc8: 32 passed`, and every project script of its day
passed (`runs/030-wpc8-signoff.rst`). The clock report now counts the SRAM clock pins in the
domain skew, as the requirements do, and on run 030's layout the clk_wr skew is 1.496 ns at ss
and the skew from clk_wr to clk_cfg 1.370 ns, against 0.6 ns, because its SRAM clock pins
arrive ahead of the flip-flops (`runs/031-sram-pins-in-skew.rst`). Balanced with the flip-flops, the SRAMs need their read registers at the pins, and every
placement of them tried at eight tracks failed global routing: beside the pins 274 overflows,
within 250 um 161 (run 032), and within 500 um the repairs' incremental route stopped on
congestion (run 034, `runs/034-wpc8-read-registers-500um.rst`). The level therefore keeps run
030's flow (`flow/wpc8.mk`), so `make LEVEL=wpc8` builds run 030's layout (its tree and first
three ECO databases bit for bit at commit `eec9f69`, where `signoff run signoff/wpc8.toml` again
gave `SIGNOFF PASS wpc8: 32 passed`), and the miss is listed in `signoff/pending`. In run 035
(commit `2420ae1`) `make LEVEL=wpc8 signoff` on this layout gave `SIGNOFF PASS wpc8: 32
passed; not applicable: frozen, levels`, and every project script passed but the clock report. The figures below
come from run 030, with the clock rows from run 031 on the same layout. Release 1.2 (tag
`v1.2`, `doc/release-1.2.rst`) handed this layout over beside `wpc`, and release 1.1 run 028's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 659 Mb/s at 8 tracks (locked) | 659.96 Mb/s | bench `workload` |
| Latency, bit to driver pin | at most 9 cycles, equal on all tracks | 8 cycles on every track | bench `latency` |
| Cells | 43,500 planned (ceiling 74,000) | 43,433 logic cells after synthesis (`synth_cells` 45,471 with buffers and ties), 57,037 placed with fillers left out | sign-off `size`, `make LEVEL=wpc8 outline` |
| Setup slack, ss, every mode | not negative | +0.392 ns (func and capture), +1.074 ns (shift) | sign-off `slack` |
| Hold slack, ff, func / shift | not negative | +0.079 / +0.051 ns | sign-off `slack`, `make LEVEL=wpc8 worst_paths` |
| Slew and load | 0.75 ns, and each pin's load limit | no pin over at ss, tt or ff (worst 0.675 ns at ss) | sign-off `electrical` |
| Insertion delay, clk_wr / clk_rww, ss | at most 3.5 ns | 3.183 / 2.683 ns | `make LEVEL=wpc8 clock_report`, extracted |
| Skew in each domain, ss | at most 0.6 ns, every sink | **1.496 ns on clk_wr, missed** (0.388 ns over flip-flops alone), 0.428 / 0.298 ns on clk_rww / clk_cfg | `make LEVEL=wpc8 clock_report`, extracted, run 031 |
| Skew clk_wr to clk_cfg, ss | at most 0.6 ns, every sink | **1.370 ns, missed** | `make LEVEL=wpc8 clock_report`, extracted, run 031 |
| `drv_data` register skew, ss | at most 0.4 ns | 0.236 ns | `make LEVEL=wpc8 clock_report`, extracted |
| Port register spread, ss | within 0.45 ns | 0.303 / 0.209 / 0.107 ns on clk_wr / clk_rww / clk_cfg; sign-off's port skew 0.159 ns | `make LEVEL=wpc8 clock_report`, sign-off `clocks` |
| Clocks at tt and ff | the same limits | clk_wr skew 0.883 / 0.592 ns and clk_wr to clk_cfg 0.811 / 0.538 ns, so tt misses both; every other measure passes | `make LEVEL=wpc8 clock_report`, extracted, run 031 |
| Outline that 45% gives | 7,380,000 to 7,840,000 um2 (locked goal) | 3468.40 x 2167.84 um, 7.52 mm2, 45.7% routed; 45% gives 3498.31 x 2186.44 um, 7.65 mm2, also inside the goal | `make LEVEL=wpc8 outline`, sign-off `goals` |
| IR drop | under 3% per rail | 0.49% (8.76 mV) | sign-off `ir` |
| Power | reported | 134.0 mW on the bench's workload, 84.6 mW of it in the SRAM macros | sign-off `power` |
| DRC, LVS, antennas | clean | 0, clean, 0 nets | sign-off `drc`, `lvs`, `antenna` |
| RTL against the final netlist | every register paired and proved | 7 of 7 items | sign-off `rtl` |
| Bench coverage | 90% lines and branches | 100% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, and 20 of 20 in control; the two survivors are listed under Open items | sign-off `mutants` |
| Planted faults | each caught | 3 of 3 | sign-off `faults` |
| Scan chains | 16, balanced, each within one domain | 16 chains of 314 or 315 (clk_wr), 359 or 360 (clk_rww) and 280 (clk_cfg) flip-flops shifted on the stitched and on the final netlist, the final chains traced and held to the stitched order | `make LEVEL=wpc8 scan_shift`, `scan_shift_final` |
| Capture pulses | two per capture on clk_wr and clk_rww, none on cfg | PASS over 200 trigger phases, zero-delay and with clock delays at ss and ff | `make LEVEL=wpc8 capture_pulse`, `capture_pulse_sdf` |
| Four-state simulation | no control output unknown after reset | 63 of 63 checks on the RTL, and on the final netlist with the layout's delays at ss and at ff (run 035) | `make LEVEL=wpc8 four_state_netlist` |
| Hand-off views | read on their own and agree with the block | LEF, SDC and Liberty checks pass (944 arcs within 1 ps), abstract trial passes | `make LEVEL=wpc8 handoff`, `abstract_trial` |

The worst paths of each mode are in `runs/030-wpc8-worst-paths.txt` (`make LEVEL=wpc8
worst_paths`). The worst setup path runs from the RW port of track 6's SRAM through 14
buffers and inverters to `g_track[6].u_shaper/entry[7]` (+0.392 ns).

Runs 018 and 020 to 024 chose the arrangement, widened its channels and gave global routing
the whole of met3 and met4 until it ended without overflow. Run 025 routed it, but sign-off
failed on the clk_rww trunk (0.99 ns of slew into ten taps, skew 0.80 ns), one antenna net and
the abstract's strap check (`runs/025-eight-track-signoff.rst`). Run 027 found the causes at
the tree and global routing stages: one stretch of 1.45 mm on clk_rww's western arm, and the
repairs' incremental routes laying some tree nets two to five times as long as their first
route (`runs/027-wpc8-trunk-split-and-guides.rst`). Run 028 was signed off and released (1.1),
but its clk_rww skew was 0.699 ns at ss: one tap stood on the trunk line below a macro, and the
router took its wire round the macro. Run 029 moved such taps into the channels beside the
macros (0.428 ns), and run 030 passed sign-off with that flow, the clk_wr skew then counted
over flip-flops alone.

## Open items

- The four-state simulation of the final netlists sets the kit SRAM model's read delay and
  output hold, which the model calls arbitrary, from the macros' timing view. With the model's
  own values (3 ns read delay, unknown data 1 ns after the rising edge) it fails at ss on
  track 4 at seven tracks and on tracks 1 and 2 at eight (run 035). Icarus takes no timing
  checks, so the simulation shows a setup or hold miss only where it changes a checked value.
- `wpc8` is not signed off: the clk_wr skew over every sink of run 030's layout, the one that
  release 1.2 handed over, is 1.496 ns at ss and 0.883 ns at tt, and the skew from clk_wr to
  clk_cfg 1.370 and 0.811 ns, against 0.6 ns (run 031, `signoff/pending`). Three placements of
  the read registers near the SRAM pins failed global routing (runs 032 and 034); the congestion
  map of the last was not read, and moving only the `dout0` registers, or giving global routing
  more room at the macro faces, was not tried. Release 1.1 (run 028) also missed the clk_rww
  skew (0.699 ns).
- The routed `dout` nets leave their met4 pins in detours that global routing's repair buffers,
  so the read paths keep little margin even with their registers beside the pins: at seven
  tracks 12 buffers stand on the 60 um from `dout1[7]` of track 3 to its multiplexer (run 033).
  The pin access at the macro faces was not studied.
- The ECO leaves a late leaf without delay cells where it is when no leaf in time within 100 um
  has room for its sinks within the leaf's count and span: 12 such leaves in run 033's last
  round, the latest at 3.413 ns at ss, 0.087 ns inside the insertion limit, and they set the
  clk_wr skew of 0.593 ns.
- The `wpc_host` line 193 mutant survives, with its own equivalence proof.
- At eight tracks sign-off's draw of mutants leaves a second survivor (28 of 30 caught):
  `wpc_cfg_to_rww` line 38 with `cfg_rst_n` stuck at 0 in the logic of `dirty`, which
  keeps the gain and clamp transfer sending while nothing has changed. The locked bench does not
  check when `gain_active` is loaded. The unit test `tests/mutants/cfg_to_rww_idle.sh` (in CI and
  `make signoff`) moves gain and clamp without a change pulse and passes on the RTL; with
  `--mutant` it tests a copy with that mutant and passes only if it catches it, which it does.
- SRAM paths rest on the macro's typical-only timing model, so their slacks are estimates.
- The `wpc_host` mutant proof does not run the host at eight tracks (its miter fixes `TRACKS`
  at 7), and the integration notes' clk_cfg window for seven tracks still comes from run 016
  (the eight-track window is from run 028); no make target writes either window.
- Two SRAM clock pins within 200 um of their taps keep a leaf wire that global routing may lay
  on met1 and met2 (about 340 um of met2 guides in run 019).
- Global routing's guide restore for wpc8 compares a tree net's pins by name, not position; in
  run 027 one restored net's pin buffer had moved 5.44 um, and detailed routing connected it.
- The ECO's routing of resized cells can take back part of the setup that it repairs (up to
  0.28 ns seen in run 019), and the 36 endpoints that run 019 added to the excepted count were
  not traced one by one.
- The RTL was frozen at commit `c0091d4` and changed since for the handshake reset that the
  four-state netlist simulation asked for (commit `a343ade`) and for the `WPC_TRACKS` define
  of the eight-track level (commit `8781452`).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, and
the sky130A kit in `$PDK_ROOT` with the OpenROAD flow scripts' sky130hd platform in
`$FLOW_HOME`.

## Use

| Command | Does |
|---|---|
| `.ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | sign-off of design, bench, coverage and mutants, the eight-track bench and the lock, flow through placement, constraint and supply checks, `signoff run --early`, the floorplan check, the scan shift simulation, the model check, the four-state simulation, the FIFO stress test and the gain and clamp transfer's unit test |
| `make LEVEL=wpc8 ...` | any target below for the eight-track level, in `build/wpc8` with `signoff/wpc8.toml` |
| `make` | every stage to the GDS, with checks, simulations, picture and hand-off views |
| `make synth` ... `make gds` | one stage (synth, floorplan, pdn, scan, global_place, scan_stitch, detail_place, cts, global_route, detail_route, eco, final, gds); each saves a database under `build/wpc/` |
| `make signoff` | the whole `signoff run`, then the project's own scripts below on the final layout; any failure fails the target |
| `make scan_shift_final` | traces the chains of the final netlist, holds them to the stitched order and shifts a pattern through every one |
| `make clock_layers` | clock wire per layer for tree and leaf nets on the global routing and final databases |
| `make worst_paths` | worst setup path at ss and hold path at ff of each mode, with start, end, clocks and main stages |
| `make exceptions` | endpoints that each timing exception covers in every mode |
| `make clock_report` | insertion delay, skews and port register spread at every corner on the extracted layout (`CLOCK_SPEF=none` takes the placement estimate) |
| `make outline` | routed cell, tap and macro area and the outline that 45% utilization gives |
| `make capture_pulse` | capture pulse simulation of the final netlist over 200 trigger phases |
| `make capture_pulse_sdf` | the same with the clock network's delays from SDF at ss and ff |
| `make handoff` | GDS, LEF abstract, netlists, SDC of each mode, Liberty and SPEF at each corner, and the checks of the abstract, SDC and Liberty |
| `make abstract_trial` | a small top that places, routes and times the block from its abstract and Liberty |
| `make power_sources` | writes the supply feed points of the IR-drop check (`signoff/wpc_power.toml`) from the power grid |
| `make check` | floorplan and scan targets on the placed design |
| `make scan_shift` | stitches the chains and shifts a pattern through every one |
| `make four_state` | four-state reset simulation of the RTL in Icarus |
| `make four_state_netlist` | the same on the final netlist with the layout's delays from SDF at ss and ff (`FOUR_STATE_NETLIST` names another netlist, which runs without delays) |
| `tests/mutants/host_write_state.sh` | SymbiYosys proof that the surviving `wpc_host` mutant changes no output |
| `tests/mutants/cfg_to_rww_idle.sh` | unit test of the gain and clamp transfer that catches the eight-track draw's surviving `wpc_cfg_to_rww` mutant (`--mutant`) |
| `make fifo_stress` | measurement FIFO stress test of random resets, about 10 s |
| `make model_check` | the reference model against cases that a second rendering of the rules generates |
| `signoff run signoff/wpc.toml --only lock,design,bench` | the testbench alone, about 25 s |

A stage is redone when the content of its inputs or settings changes, not their dates.
`NUM_THREADS` (default 8) is pinned so that runs repeat exactly, and it is one of the settings,
so a different value redoes every stage. Runs 015 to 030 used `make NUM_THREADS=6`. On six
threads the chain from synthesis to the GDS took 1 h 32 min for wpc (run 026, three ECO rounds)
and 1 h 17 min for wpc8 (run 030, four ECO rounds, on another machine than run 028's 2 h), most of it in global
placement, detailed routing and the ECO rounds; `make signoff` then takes one to two hours more
(run 035: sign-off 53 min, then the project scripts 51 min, with both levels side by side).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `wpc` |
| `model/`, `tb/`, `tests/cases/` | reference model, self-checking testbench, generated model cases |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | floorplan and scan target check, scan shift and four-state simulations |
| `tests/four_state/` | testbench of the four-state simulation |
| `tests/faults/`, `tests/mutants/` | planted faults that sign-off's `faults` check applies, and the proof of the surviving mutant |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Verification

The testbench was written from the specification, apart from the RTL, and checks every drive
word, measurement, accumulator and register against the reference model in twelve runs. It
passes on the RTL from 301 random start states, and sign-off's `gatesim` passes it on the
synthesized and the final netlist at seven tracks from three random starts and from all ones
(run 006).
In the last draw (`signoff run signoff/wpc.toml --only lock,design,bench,coverage,mutants,faults`)
the bench catches 29 of 30 mutants and 20 of 20 in control logic.

- `wpc_host` line 193, the write-address state, survives: the mutant makes `write_response` take the
  update of the response state while the host waits in WRITE_ADDRESS, where that register is
  always 0, so it changes no output. Sign-off's prover stops at its conflict limit on the whole
  design. `tests/mutants/host_write_state.sh` proves the host interface and this mutant equal
  at every output in every cycle with SymbiYosys (`abc pdr`, from a start of zeros, every input
  free), in a few seconds. With `--differing` the script plants a mutant that sets
  `write_response` there instead, and the proof fails with a counterexample.
- `wpc_meas_fifo` line 92, the flush flag clearing while the write side is still in reset,
  survived the draw before and is now caught by the run `rww_stop`. There clk_wr stops after the read side has acknowledged the
  flush of a clk_rww reset, and the reset ends while clk_wr is still stopped. The write side
  must lower its flag when its reset ends, so the FIFO takes eight measurements and counts the
  rest as drops before clk_wr runs again. The mutant lowers the flag during the reset, raises it
  again and then waits for clk_wr, so nothing is taken or counted.

The second draw of the reset run (`+test=resets_shift`) ends with a shift session: the
functional clocks stop, every reset port is asserted and clk_scan pulses eight times. Each
domain must then show a reset that only clk_scan can have carried through its synchronizer.
It catches copies with the test multiplexer select stuck at 0 in any of the three domains.
It shows only that clk_scan reaches each domain's reset synchronizer, so a fault that left
other registers of a domain off clk_scan would pass it. The specification had the domain reset
assert at the second or third rising edge after its port falls, while its own synchronizer
structure and the RTL assert at the first; the specification now says the first.

The FIFO stress test drives one measurement FIFO through 2002 random resets at seven clock
ratios and checks every delivered word and flush. It passes on the RTL and fails on copies with
a flag synchronizer of three or four stages and with a block on a registered copy of the flag
(DR-29).

Faults planted in copies of the design stand in `tests/faults/` and in the `[[fault]]` entries of
`signoff/wpc.toml`, and sign-off's `faults` check shows each one caught in the same run:

| Fault | Caught by |
|---|---|
| Lookup bypass left out | run `collide` (also `workload` and `setcount`), through the bench's SRAM model |
| A clk_rww reset no longer flushes the FIFO's write side | run `lock`: the FIFOs are filled during a sweep, which reads none of them, and clk_rww is reset before the sweep ends |
| clk_rww no longer asks for gain and clamp after its own reset | run `resets`: a clk_rww reset of two cycles falls between two clk_cfg edges, with gain and clamp away from their reset values |

The kit's SRAM model returns the old or the new word when the read-write port writes the word
that the read port reads at the same edge, so with it no simulation shows a missing bypass. The
bench therefore uses its own model of the macro (`tb/wpc_sram_model.sv`), which returns an
unknown word there and is otherwise timed as the kit's. The two-state simulators give that word
the value of their start setting, 0 in the RTL runs. The four-state simulation still uses the
kit's model. Copies with the FIFO's write side entirely without its reset, or with gain and
clamp never sent again after a clk_rww reset, were already caught by the runs `lock` and
`resets`.

The four-state simulation runs on the RTL (`make four_state`, in CI) and on the final netlist
with the layout's delays at ss and ff (`make four_state_netlist`). A run without delays can't
judge the final netlist, whose SRAM clock pins sit behind more cells than the flip-flops that
drive their inputs. The cells take their delays from the SDF of the extracted layout, the wires
become delayed assignments in a copy of the netlist, each domain's inputs change 1 ns after its
mean clock arrival, and the kit's SRAM model takes its read delay and output hold from the
macros' timing view (`runs/035-four-state-layout-delays.rst`). After
the resets it checks that every control output stays known, and it sends gain, clamp and drop
counts across clk_rww and reads them back: `DROPS[t]` must read 8 on every track, and the
accumulators must show the errors that the written gain and clamp give. The request and
acknowledge registers of the two handshakes had no reset, so their loop stayed unknown there,
and the specification's section on resets now gives the reset of each side. The RTL and its
netlist from `make synth` pass all 59 checks, and so do the final netlist of run 016 without
delays and that of run 033 with the layout's delays. The
routed netlist of run 006, made before that change, failed 21 of them: every `DROPS[t]` and
every accumulator sum read unknown, while its control outputs stayed known. `scan_out` is only reported, because in functional mode it shows the last
flip-flop of each chain, which can be a data register that nothing has written.
