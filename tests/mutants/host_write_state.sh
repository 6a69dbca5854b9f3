#!/usr/bin/env bash
# Equivalence proof of the wpc_host write-address mutant

set -euo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "host_write_state: FAIL $*"
  exit 1
}

# The mutant of sign-off's draw compares the state with IDLE where the next value of
# write_response selects WRITE_ADDRESS, so in WRITE_ADDRESS that register takes the update of
# the response state. --differing plants a mutant that sets it there instead, which must fail.
variant=drawn
case "${1:-}" in
  "")          ;;
  --differing) variant=differing ;;
  *)           echo "usage: tests/mutants/host_write_state.sh [--differing]" >&2; exit 2 ;;
esac

for tool in sby yosys yosys-abc; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

work=${BUILD_DIR:-build/wpc}/mutant_proof/host_write_state_$variant
rm -rf "$work"
mkdir -p "$work"
cp rtl/wpc_sync.sv rtl/wpc_host.sv tests/mutants/host_write_state_miter.sv "$work/"
echo "host_write_state: proving the $variant mutant in $work"

# Make the mutant copy
python3 - "$work" "$variant" << 'PYTHON'
import sys
work, variant = sys.argv[1], sys.argv[2]
text = open(f"{work}/wpc_host.sv").read()
arm = """        WRITE_ADDRESS: begin
          if (write_accept) begin
            write_ready <= 1'b0;
            state <= ACCESS;
          end
        end
"""
if variant == "drawn":
    change = "          if ((write_response && s_axi_bready) || (read_response && s_axi_rready))\n" \
             "            write_response <= 1'b0;\n"
else:
    change = "          if (!write_accept)\n" \
             "            write_response <= 1'b1;\n"
if text.count(arm) != 1 or text.count("module wpc_host #(") != 1:
    sys.exit("host_write_state: FAIL the WRITE_ADDRESS arm of rtl/wpc_host.sv is not as the mutant expects")
text = text.replace(arm, arm[:-len("        end\n")] + change + "        end\n")
text = text.replace("module wpc_host #(", "module wpc_host_mutant #(")
open(f"{work}/wpc_host_mutant.sv", "w").write(text)
PYTHON

# Prove from a start of zeros, with every input free in every cycle
cat > "$work/proof.sby" << 'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top host_write_state_miter -G TRACKS=7 wpc_sync.sv wpc_host.sv wpc_host_mutant.sv host_write_state_miter.sv
prep -top host_write_state_miter
flatten
memory_map
opt_clean
setundef -zero -init

[files]
wpc_sync.sv
wpc_host.sv
wpc_host_mutant.sv
host_write_state_miter.sv
SBY

start=$(date +%s)
set +e
(cd "$work" && timeout 1800 sby -f proof.sby > sby.log 2>&1)
status=$?
set -e
grep -E 'summary|DONE|engine_0' "$work/sby.log" | tail -n 5 | sed 's/^/host_write_state: /'
echo "host_write_state: sby took $(($(date +%s) - start)) s, log in $work/sby.log"
((status != 124)) || fail "sby ran past 1800 s"
grep -q 'DONE (PASS' "$work/sby.log" || fail "the $variant mutant is not proved equal to wpc_host"
echo "host_write_state: PASS the $variant mutant changes no output of wpc_host"
