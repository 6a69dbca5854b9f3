# wpc: write precompensation and equalization block

`wpc` is the write precompensation and equalization block of a multi-track tape write
channel, in sky130hd. It takes one NRZI channel bit per track and cycle from the formatter,
looks up a precompensation entry for every transition in a per-track SRAM, adds per-track and
per-polarity offsets and drives a 16-bit word per track to the write driver at 82.5 MHz. A
read-back path on its own clock measures the timing error of each written transition and
adapts the table entries. A host reaches tables, accumulators and status over AXI4-Lite.
The block is built at seven tracks (`TRACKS` = 7), so it carries 577.5 Mb/s.

![Placed layout at seven tracks](doc/images/placed.png)

The picture shows the detailed placement of run 004: seven SRAM macros in the west part,
logic in the channels and east of the macros, and the south-east notch kept free for the read
front end. `make image` writes it.

## Status

The design is **not signed off**. The whole flow now runs from RTL to a GDS: clock trees,
global and detailed routing, fill and the stream-out complete (`make NUM_THREADS=6 gds`).
On that run the global route ends with setup slack +0.09 ns and hold slack +0.05 ns at the
slow corner, detailed routing ends with 0 violations, and 4 nets still break the antenna rule
after repair. The clock trees miss their budgets: `make clock_report` on the tree database
gives an insertion delay of 8.91 ns on clk_wr and 4.84 ns on clk_rww at ss (limit 3.5 ns) and
a clk_wr skew of 2.58 ns (limit 0.6 ns), because buffers added on long tree wires after the
builder stack unevenly. The whole `signoff run` has not been made on this result, so no
sign-off verdict is recorded. Flat timing is the sign-off timing, since the block has one
level. The figures in the table below come from commit `97cb96d`, run 004, and the scan chains
from commit `ed27607`, run 005, apart from the routing figures above, which come from the flow
of the commit that added this paragraph.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | tracks x 82.5 Mb/s | 577.46 Mb/s at 7 tracks | bench `workload` |
| Latency, bit to driver pin | at most 9 cycles, equal on all tracks | 8 cycles on every track | bench `latency` |
| Cells | about 37,000 (ceiling 74,000) | 38,061 logic cells before scan | run 001, 004 |
| Setup slack, clk_wr 12.121 ns, ss | not negative | +2.14 ns at placement, +0.59 ns at global route | run 004 |
| Setup slack, clk_rww 12.004 ns, ss | not negative | +2.56 ns at placement, +1.87 ns at global route | run 004 |
| Setup slack, clk_cfg 24.242 ns, ss | not negative | +4.57 ns at placement, +4.26 ns at global route | run 004 |
| Outline | 1.6:1 with a 40% x 45% south-east notch | 3246.68 x 2029.12 um, 1.600, notch 40.0% x 45.0% | run 004 |
| Utilization | 45% of the core less the notch | 44.6% after placement repair, before the tree | run 004 |
| Global route overflow | none | 0 | run 004 |
| Bench coverage | 90% lines and branches | 100% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` on the tests of commit "Add the measurement FIFO stress test" |
| Scan chains | 16, balanced, each within one domain | 16; 7 x 279 clk_wr, 7 x 315 clk_rww, 256 and 257 clk_cfg | run 005 |
| Hold, insertion delay, skew, IR drop, DRC, LVS, antennas | see the specification | not run yet | |

Closed: specification, interface and review table; reference model and testbench; RTL of
every unit at full size; `TRACKS` from the cell count; SDC of the three modes, read clean by
`signoff run --early`; floorplan, power grid, scan flip-flops and placement; sixteen scan
chains and their shift simulation; the four-state reset simulation of the RTL.

Open: the clock tree budgets (insertion, skew, port register spread); 4 antenna nets; the
whole sign-off run and its pending list; the capture pulse simulation and the hand-off views
on the routed netlist; the clock budgets' run record. Three mutant survivors and the handshake
loops below are listed under Verification. The RTL freeze candidate is the RTL of commit
`c0091d4`, which no report has called to change since.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, and
the sky130A kit in `$PDK_ROOT` with the OpenROAD flow scripts' sky130hd platform in
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `.ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | sign-off of design, bench, coverage and mutants, flow through placement, constraint and supply checks, `signoff run --early`, the floorplan check, the scan shift simulation, the model check and the four-state simulation |
| `make` | synthesis, floorplan, power grid, scan flip-flops, placement, timing, checks and picture |
| `make synth` ... `make detail_place` | one stage; each saves a database under `build/wpc/` |
| `make check` | floorplan and scan targets on the placed design |
| `make scan_shift` | stitches the chains and shifts a pattern through every one |
| `make four_state` | four-state reset simulation of the RTL in Icarus |
| `make fifo_stress` | measurement FIFO stress test of random resets, about 10 s |
| `make model_check` | the reference model against cases that a second rendering of the rules generates |
| `signoff run signoff/wpc.toml --only lock,design,bench` | the testbench alone, about 25 s |

A stage is redone when the content of its inputs or settings changes, not their dates.
`NUM_THREADS` (default 8) is pinned so that runs repeat exactly.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `wpc` |
| `model/`, `tb/`, `tests/cases/` | reference model, self-checking testbench, generated model cases |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | floorplan and scan target check, scan shift and four-state simulations |
| `tests/four_state/` | testbench of the four-state simulation |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Verification

The testbench was written from the specification, apart from the RTL, and checks every drive
word, measurement, accumulator and register against the reference model in twelve runs. It
passes on the RTL from 301 random start states, and passed on the synthesized netlist at eight
tracks from 102 random start states; the netlist at seven tracks has not been simulated yet.
Mutant survivors of the last draw:

- `wpc_clock_mux` of clk_rww with its select stuck at 0: visible only with `scan_en` at 1, which
  no bench run can use, since clk_scan has no period in the bench's clock list. The scan shift
  simulation of the stitched netlist exercises the select.
- `wpc_host` line 193, the write-address state when the write handshake is not taken: the
  mutant only changes `write_response` in a state where that register is always 0, and the
  equivalence prover stopped at its conflict limit before proving it.
- `wpc_meas_fifo` line 92, the flush flag clearing while the write side is still restarting:
  at the ports it only lengthens the flush after a clk_rww reset, within the 32-cycle bound.
  The FIFO stress test (`make fifo_stress`) catches it, but sign-off's bench sees only ports.

The FIFO stress test drives one measurement FIFO through 2002 random resets at seven clock
ratios and checks every delivered word and flush. It passes on the RTL and fails on copies with
a flag synchronizer of three or four stages and with a block on a registered copy of the flag
(DR-29).

Faults planted in copies of the design that the bench did not catch:

- The lookup bypass removed entirely: the kit's SRAM model returns the old or the new word at a
  same-edge collision, never an undefined one, so no simulation shows the fault. A bypass that
  returns a half-merged word is caught.
- The FIFO write side without its reset, and gain and clamp not sent again after a clk_rww
  reset: neither changed what the design did in the zero-delay runs.

Weakness found by the four-state simulation of the netlist: the request and acknowledge
registers of the gain and drop-count handshakes have no reset, so their loop stays unknown in
a four-state simulation, and gain, clamp and drop counts never cross there. In silicon the
flip-flops power up at 0 or 1 and the loop settles during reset, and the two-state bench runs
from random starts pass. Control outputs stay known. The four-state run in CI simulates the
RTL, where Icarus takes an unknown condition as false and hides this.
