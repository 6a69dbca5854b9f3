#!/usr/bin/env bash
# Unit test of the gain and clamp transfer against sign-off's surviving mutant at eight tracks
#
# The mutant holds cfg_rst_n at 0 as the condition of the reset branch in the logic of dirty, so
# the transfer keeps sending while nothing has changed and gain_active follows the inputs
# without a change pulse. The bench does not see when gain_active is loaded. With --mutant the
# script tests a copy with that change, and passes only if the test catches it there.

set -euo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "cfg_to_rww_idle: FAIL $*"
  exit 1
}

variant=rtl
case "${1:-}" in
  "")       ;;
  --mutant) variant=mutant ;;
  *)        echo "usage: tests/mutants/cfg_to_rww_idle.sh [--mutant]" >&2; exit 2 ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

work=${BUILD_DIR:-build/wpc}/mutant_test/cfg_to_rww_idle_$variant
rm -rf "$work"
mkdir -p "$work"
cp rtl/wpc_sync.sv rtl/wpc_cfg_to_rww.sv tests/mutants/cfg_to_rww_idle_tb.sv "$work/"

if [ "$variant" = mutant ]; then
  python3 - "$work/wpc_cfg_to_rww.sv" << 'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      dirty <= changed | rww_in_reset | stale_sync | (dirty & !send);\n"
if text.count(line) != 1:
    sys.exit("cfg_to_rww_idle: FAIL the logic of dirty is not where the mutant expects it")
open(path, "w").write(text.replace(line, "      dirty <= 1'b1;\n"))
PYTHON
fi

echo "cfg_to_rww_idle: testing the $variant copy in $work"
iverilog -g2012 -o "$work/sim" -s cfg_to_rww_idle_tb "$work/wpc_sync.sv" "$work/wpc_cfg_to_rww.sv" \
  "$work/cfg_to_rww_idle_tb.sv" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile"; }
vvp -n "$work/sim" > "$work/run.log" 2>&1 || { cat "$work/run.log"; fail "simulation"; }
grep '^cfg_to_rww_idle: ' "$work/run.log"
if [ "$variant" = rtl ]; then
  grep -q '^cfg_to_rww_idle: PASS$' "$work/run.log" || fail "see $work/run.log"
else
  grep -q '^cfg_to_rww_idle: fail  no transfer without a change' "$work/run.log" \
    || fail "the mutant was not caught, see $work/run.log"
  echo "cfg_to_rww_idle: PASS the mutant is caught"
fi
