#!/usr/bin/env bash
# Four-state reset simulation of wpc

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/four_state_sim.sh [--rtl-dir DIR | --netlist FILE [--sdf FILE [--delays min|max]]]" \
       "[--name NAME] [--time-limit SECONDS]" >&2
  exit 2
}

fail() {
  echo "four-state: FAIL $*"
  echo "four-state: 0 passed, 1 failed"
  exit 1
}

rtl_dir=rtl
netlist=""
sdf=""
delays=max
name=""
time_limit=600

while (($#)); do
  case "$1" in
    --rtl-dir)    rtl_dir=${2:?}; shift 2 ;;
    --netlist)    netlist=${2:?}; shift 2 ;;
    --sdf)        sdf=${2:?}; shift 2 ;;
    --delays)     delays=${2:?}; shift 2 ;;
    --name)       name=${2:?}; shift 2 ;;
    --time-limit) time_limit=${2:?}; shift 2 ;;
    *)            usage ;;
  esac
done

[[ -z "$sdf" || -n "$netlist" ]] || usage
[[ "$delays" == min || "$delays" == max ]] || usage

# Tools and kit models
for tool in iverilog vvp timeout python3; do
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

# The layout's delays
# The cell models keep their specify blocks, which the bench annotates with the SDF's cell
# delays one cell at a time, and the SDF's wire delays become delayed assignments in a copy of
# the netlist (scripts/four_state_delays.py).
# Each domain's inputs change 1 ns after its mean clock arrival, which is inside every input
# delay window of the functional constraints, so the bench's 1 ns after the port's clock edge
# becomes the mean arrival, which the SDF's .means file gives, plus 1 ns.
sram_delay=""
sram_hold=""
if [[ -n "$sdf" ]]; then
  means=${sdf%.sdf}.means
  for file in "$sdf" "$means"; do
    [[ -f "$file" ]] || fail "missing $file"
  done
  rww_mean=$(awk '$1 == "clk_rww" { print $2 }' "$means")
  cfg_mean=$(awk '$1 == "clk_cfg" { print $2 }' "$means")
  [[ "$rww_mean" =~ ^[0-9]+\.[0-9]+$ ]] || fail "no mean arrival of clk_rww in $means"
  [[ "$cfg_mean" =~ ^[0-9]+\.[0-9]+$ ]] || fail "no mean arrival of clk_cfg in $means"
  rww_input=$(awk -v mean="$rww_mean" 'BEGIN { printf "%.4f", mean + 1.0 }')
  cfg_input=$(awk -v mean="$cfg_mean" 'BEGIN { printf "%.4f", mean + 1.0 }')
  python3 scripts/four_state_delays.py "$netlist" "$sdf" "$delays" "$work/netlist.v" "$work/delays" \
    | sed 's/^four_state_delays: /four-state: /' || fail "cannot copy $netlist with the delays of $sdf"
  [[ -s "$work/netlist.v" && -s "$work/delays/annotate.svh" && -s "$work/delays/sram_delay" ]] \
    || fail "cannot copy $netlist with the delays of $sdf"
  read -r read_earliest read_latest < "$work/delays/sram_delay" || true
  [[ "${read_earliest:-}" =~ ^[0-9]+\.[0-9]+$ && "${read_latest:-}" =~ ^[0-9]+\.[0-9]+$ ]] \
    || fail "no SRAM read delays in $work/delays/sram_delay"
  wr_period=$(sed -n 's/^ *localparam real WR_PERIOD = \([0-9.]*\);.*/\1/p' "$bench")
  [[ "$wr_period" =~ ^[0-9]+\.[0-9]+$ ]] || fail "no clk_wr period in $bench"
  sram_delay=$read_latest
  sram_hold=$(awk -v period="$wr_period" -v early="$read_earliest" 'BEGIN { printf "%.4f", period / 2 + early }')
  design=("$work/netlist.v")
  defines=(-gspecify "-T$delays" "-DFOUR_STATE_SDF=\"$work/delays/annotate.svh\"" -DNETLIST
           -Pwpc_four_state_tb.TRACKS=$tracks -Pwpc_four_state_tb.RWW_INPUT_DELAY=$rww_input
           -Pwpc_four_state_tb.CFG_INPUT_DELAY=$cfg_input)
  echo "four-state: delays of $sdf ($delays), inputs ${rww_input} ns after clk_rww and ${cfg_input} ns" \
       "after clk_cfg, SRAM read data unknown from ${sram_hold} ns after the rising edge to ${sram_delay} ns" \
       "after the falling edge"
fi

# Run-time copy of the SRAM model
# Icarus cannot bind the model's memory in the read messages, which come ahead of its
# declaration, so the copy declares it first. The copy also turns the read and write messages
# off and keeps the collision warning. With the layout's delays, the two delays that the model
# calls arbitrary follow the macros' timing view, in which the read data change after the
# falling clock edge: DELAY, from the falling edge to the new data, becomes the latest read
# delay of the SDF, and T_HOLD, from the rising edge to unknown data, the clock's high time
# plus the earliest read delay.
sram_copy=$work/$(basename "$sram_model")
awk -v read_delay="$sram_delay" -v hold_delay="$sram_hold" '
  /^ *reg *\[DATA_WIDTH-1:0\] *mem *\[0:RAM_DEPTH-1\];/ { next }
  /^ *parameter VERBOSE *=/ { sub(/= *1/, "= 0") }
  /^ *parameter DELAY *=/ && read_delay != "" { sub(/= *[0-9]+/, "= " read_delay) }
  /^ *parameter T_HOLD *=/ && hold_delay != "" { sub(/= *[0-9]+/, "= " hold_delay) }
  { print }
  /^ *output *\[DATA_WIDTH-1:0\] *dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
' "$sram_model" > "$sram_copy"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$sram_copy") -eq 1 ]] || fail "SRAM model copy lost its memory"
grep -q 'parameter VERBOSE = 0' "$sram_copy" || fail "SRAM model copy is still verbose"
if [[ -n "$sram_delay" ]]; then
  grep -q "parameter DELAY = $sram_delay ;" "$sram_copy" || fail "SRAM model copy kept its read delay"
  grep -q "parameter T_HOLD = $sram_hold ;" "$sram_copy" || fail "SRAM model copy kept its hold delay"
fi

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
if [[ -n "$sdf" ]] && grep -q '^SDF' "$work/run.log"; then
  grep '^SDF' "$work/run.log" | head -n 5 | sed 's/^/four-state: /'
  fail "the simulator did not take every delay of $work/delays"
fi

# Repeat the bench's result as the last line
summary=$(grep -E '^four-state: [0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
[[ -n "$summary" ]] || fail "the testbench gave no result"
echo "$summary"
failed=$(sed -E 's/.* ([0-9]+) failed$/\1/' <<< "$summary")
((failed == 0)) || exit 1
