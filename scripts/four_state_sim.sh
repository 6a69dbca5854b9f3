#!/usr/bin/env bash
# Four-state reset simulation of wpc

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/four_state_sim.sh [--rtl-dir DIR | --netlist FILE] [--name NAME]" \
       "[--time-limit SECONDS]" >&2
  exit 2
}

fail() {
  echo "four-state: FAIL $*"
  echo "four-state: 0 passed, 1 failed"
  exit 1
}

rtl_dir=rtl
netlist=""
name=""
time_limit=600

while (($#)); do
  case "$1" in
    --rtl-dir)    rtl_dir=${2:?}; shift 2 ;;
    --netlist)    netlist=${2:?}; shift 2 ;;
    --name)       name=${2:?}; shift 2 ;;
    --time-limit) time_limit=${2:?}; shift 2 ;;
    *)            usage ;;
  esac
done

# Tools and kit models
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"

cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=tests/four_state/wpc_four_state_tb.sv
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$sram_model" "$bench"; do
  [[ -f "$file" ]] || fail "missing $file"
done

# Design sources
defines=(-DFUNCTIONAL -DUNIT_DELAY=#0)
if [[ -n "$netlist" ]]; then
  [[ -f "$netlist" ]] || fail "missing netlist $netlist"
  design=("$netlist")
  width=$(sed -n 's/^ *input \[\([0-9]*\):0\] fmt_data;.*/\1/p' "$netlist" | head -n 1)
  [[ -n "$width" ]] || fail "no fmt_data port in $netlist"
  tracks=$((width + 1))
  defines+=(-DNETLIST -Pwpc_four_state_tb.TRACKS=$tracks)
  name=${name:-netlist}
  echo "four-state: netlist $netlist, TRACKS $tracks"
else
  shopt -s nullglob
  design=("$rtl_dir"/*.sv)
  shopt -u nullglob
  ((${#design[@]})) || fail "no RTL in $rtl_dir"
  name=${name:-rtl}
  tracks=${TRACKS:-7}
  defines+=(-DWPC_TRACKS=$tracks -Pwpc_four_state_tb.TRACKS=$tracks)
  echo "four-state: RTL from $rtl_dir (${#design[@]} files), TRACKS $tracks"
fi

work=${BUILD_DIR:-build/wpc}/four_state/$name
rm -rf "$work"
mkdir -p "$work"

# Run-time copy of the SRAM model
# Icarus cannot bind the model's memory in the read messages, which come ahead of its
# declaration, so the copy declares it first. The copy also turns the read and write messages
# off and keeps the collision warning.
sram_copy=$work/$(basename "$sram_model")
awk '
  /^ *reg *\[DATA_WIDTH-1:0\] *mem *\[0:RAM_DEPTH-1\];/ { next }
  /^ *parameter VERBOSE *=/ { sub(/= *1/, "= 0") }
  { print }
  /^ *output *\[DATA_WIDTH-1:0\] *dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
' "$sram_model" > "$sram_copy"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$sram_copy") -eq 1 ]] || fail "SRAM model copy lost its memory"
grep -q 'parameter VERBOSE = 0' "$sram_copy" || fail "SRAM model copy is still verbose"

# Compile
echo "four-state: compiling into $work"
start=$(date +%s)
if ! iverilog -g2012 "${defines[@]}" -s wpc_four_state_tb -o "$work/sim.vvp" \
    "$bench" "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$sram_copy" "${design[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -E 'error' "$work/compile.log" | sort -u | sed 's/^/four-state: /' | head -n 20
  fail "Icarus cannot compile the design, see $work/compile.log"
fi
warnings=$(grep -c 'sorry\|warning' "$work/compile.log" || true)
echo "four-state: compiled in $(($(date +%s) - start)) s, $warnings warnings in $work/compile.log"

# Simulate
start=$(date +%s)
set +e
timeout "$time_limit" vvp -n "$work/sim.vvp" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered '^four-state:\|WARNING\|ERROR' | grep --line-buffered -v ' passed, [0-9]* failed$'
status=${PIPESTATUS[0]}
set -e
echo "four-state: simulated in $(($(date +%s) - start)) s, log in $work/run.log"

((status != 124)) || fail "simulation ran past $time_limit s"
((status == 0)) || fail "vvp exited with status $status"

# Repeat the bench's result as the last line
summary=$(grep -E '^four-state: [0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
[[ -n "$summary" ]] || fail "the testbench gave no result"
echo "$summary"
failed=$(sed -E 's/.* ([0-9]+) failed$/\1/' <<< "$summary")
((failed == 0)) || exit 1
