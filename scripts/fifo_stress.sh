#!/usr/bin/env bash
# Measurement FIFO stress test

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/fifo_stress.sh [--rtl-dir DIR] [--name NAME] [--seed N] [--time-limit SECONDS]" \
       "[--work DIR]" >&2
  exit 2
}

fail() {
  echo "fifo_stress: FAIL $*"
  exit 1
}

rtl_dir=rtl
name=rtl
seed=1
time_limit=50
work=""

while (($#)); do
  case "$1" in
    --rtl-dir)    rtl_dir=${2:?}; shift 2 ;;
    --name)       name=${2:?}; shift 2 ;;
    --seed)       seed=${2:?}; shift 2 ;;
    --time-limit) time_limit=${2:?}; shift 2 ;;
    --work)       work=${2:?}; shift 2 ;;
    *)            usage ;;
  esac
done

# Tools and sources
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
bench=tests/fifo_stress/wpc_meas_fifo_stress_tb.sv
for file in "$bench" "$rtl_dir/wpc_meas_fifo.sv" "$rtl_dir/wpc_sync.sv"; do
  [[ -f "$file" ]] || fail "missing $file"
done

work=${work:-build/fifo_stress/$name}
rm -rf "$work"
mkdir -p "$work"

# Compile
echo "fifo_stress: compiling $rtl_dir/wpc_meas_fifo.sv and $rtl_dir/wpc_sync.sv into $work"
if ! iverilog -g2012 -s wpc_meas_fifo_stress_tb -o "$work/sim.vvp" \
    "$bench" "$rtl_dir/wpc_meas_fifo.sv" "$rtl_dir/wpc_sync.sv" > "$work/compile.log" 2>&1; then
  grep -E 'error' "$work/compile.log" | sort -u | sed 's/^/fifo_stress: /' | head -n 20 || true
  fail "Icarus cannot compile the FIFO, see $work/compile.log"
fi

# Simulate
start=$(date +%s)
set +e
timeout "$time_limit" vvp -n "$work/sim.vvp" "+seed=$seed" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered '^fifo_stress:' | grep --line-buffered -v '^fifo_stress: \(PASS\|FAIL\) '
status=${PIPESTATUS[0]}
set -e
echo "fifo_stress: simulated in $(($(date +%s) - start)) s, log in $work/run.log"

((status != 124)) || fail "simulation ran past $time_limit s"
((status == 0)) || fail "vvp exited with status $status"

# Repeat the bench's result as the last line
result=$(grep -E '^fifo_stress: (PASS|FAIL) ' "$work/run.log" | tail -n 1 || true)
[[ -n "$result" ]] || fail "the testbench gave no result"
echo "$result"
[[ "$result" == "fifo_stress: PASS "* ]] || exit 1
