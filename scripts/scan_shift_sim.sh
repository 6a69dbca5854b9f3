#!/usr/bin/env bash
# Scan shift simulation of wpc

set -euo pipefail

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout tclsh; do
  command -v $tool > /dev/null || fail "no $tool"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
build=${BUILD_DIR:-build/wpc}
netlist=${1:-$build/scan_stitch.v}
report=${2:-$build/reports/scan_chains.txt}
work=${3:-$build/scan_sim}
reference=${4:-}
bench=$(dirname "$0")/scan_shift_sim.sv
trace=$(dirname "$0")/scan_chain_trace.tcl
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
inputs=("$netlist" "$report" "$bench" "$trace" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram")
if [[ -n $reference ]]; then
  inputs+=("$reference")
fi
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/reference_chains.txt" "$work/scan_shift.vvp" "$work/simulation.log"

# Trace the reference chains
# A netlist given as the reference (the stitched one) is traced first. Any other file is
# taken as the chain order written by an earlier trace.
if [[ $reference == *.v ]]; then
  tclsh "$trace" "$reference" "$report" "$work/reference_chains.txt" \
    || fail "chains of the reference netlist $reference"
  reference=$work/reference_chains.txt
fi

# Trace the chains of the netlist
# The chain must match the report, and the reference flip-flop by flip-flop, with nothing
# but buffers and delay cells between a Q and the next SCD.
tclsh "$trace" "$netlist" "$report" "$work/chains.txt" ${reference:+"$reference"} \
  || fail "chains of $netlist"

# Take the chain lengths from the report
awk '$1 ~ /^[0-9]+$/ && NF >= 3 { print $1, $3 }' "$report" > "$work/lengths.txt"
chains=$(wc -l < "$work/lengths.txt")
[[ $chains -eq 16 ]] || fail "$chains chains in $report, expected 16"
echo "scan_shift: $chains chains in $report"
awk '$1 ~ /^[0-9]+$/ && NF >= 3 { printf "scan_shift:   chain %2d  %-8s %4d flip-flops\n", $1, $2, $3 }' "$report"

# Run-time copy of the SRAM model
# Icarus cannot bind the model's memory in its access messages, which come ahead of the
# declaration, so the copy declares it first and turns the messages off.
sram_copy=$work/$(basename "$sram")
awk '
  /^ *reg *\[DATA_WIDTH-1:0\] *mem *\[0:RAM_DEPTH-1\];/ { next }
  /^ *parameter VERBOSE *=/ { sub(/= *1/, "= 0") }
  { print }
  /^ *output *\[DATA_WIDTH-1:0\] *dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
' "$sram" > "$sram_copy"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$sram_copy") -eq 1 ]] || fail "SRAM model copy lost its memory"
grep -q 'parameter VERBOSE = 0' "$sram_copy" || fail "SRAM model copy still prints every access"

# Compile the netlist with the cell and SRAM models
# The SRAM model comes after the cell models, whose timescale it takes. Flip-flops get 1 ns
# from clock to Q, because with none a leaf clock that passes more clock tree buffers than
# its predecessor's samples the new Q in the same time step and the chain skips a stage.
echo "scan_shift: compiling $netlist"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_sim -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_copy" "$netlist" "$bench" \
  > "$work/compile.log" 2>&1 || { grep error "$work/compile.log" | head -20; fail "compilation, see $work/compile.log"; }
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift and judge
echo "scan_shift: simulating"
start=$(date +%s)
set +e
timeout 1800 vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.txt" 2>&1 \
  | tee "$work/simulation.log" | grep --line-buffered '^scan_shift'
status=${PIPESTATUS[0]}
set -e
echo "scan_shift: simulated in $(( $(date +%s) - start )) s, log in $work/simulation.log"
[[ $status -ne 124 ]] || fail "simulation ran past 1800 s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
grep -q '^scan_shift: PASS' "$work/simulation.log" || fail "not every chain shifted its pattern"
