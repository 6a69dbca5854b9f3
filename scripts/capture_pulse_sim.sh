#!/usr/bin/env bash
# Capture pulse simulation of wpc

set -euo pipefail

fail() {
  echo "capture_pulse: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout awk; do
  command -v $tool > /dev/null || fail "no $tool"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
build=${BUILD_DIR:-build/wpc}
netlist=${1:-$build/scan_stitch.v}
work=${2:-$build/capture_sim}
bench=$(dirname "$0")/capture_pulse_sim.sv
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$netlist" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"
rm -f "$work/capture_probes.svh" "$work/capture_pulse.vvp" "$work/capture_pulse_phases.txt" \
  "$work/capture_pulse_summary.txt"
run_start=$(date +%s)

# Choose the clock pins to watch
# Every probe is the clock pin of a register or macro found by its instance name, so clock
# buffers added by the clock tree or by repair come between the controller and the probe.
awk -v RS=';' '
  $1 ~ /^sky130_sram_/ && $2 ~ /^\\g_track\[[0-9]+\]\.u_sram\// {
    print "wr", $2, "clk0"
    print "wr", $2, "clk1"
    next
  }
  $1 !~ /^sky130_fd_sc_hd__s?e?df/ || $0 !~ /\.CLK\(/ {
    next
  }
  {
    name = substr($2, 2)
    domain = ""
    group = ""
    if (name ~ /^u_rst_wr\/rst_q(\$|$)/) domain = "wr"
    else if (name ~ /^u_rst_rww\/rst_q(\$|$)/) domain = "rww"
    else if (name ~ /^u_rst_cfg\/rst_q(\$|$)/) domain = "cfg"
    else if (name ~ /^u_format\//) { domain = "wr"; group = "u_format" }
    else if (name ~ /^u_drive\//) { domain = "wr"; group = "u_drive" }
    else if (name ~ /^u_readback\//) { domain = "rww"; group = "u_readback" }
    else if (name ~ /^g_track\[[0-9]+\]\.u_measure\//) { domain = "rww"; group = name; sub(/\/.*/, "", group) }
    else if (name ~ /^u_host\//) { domain = "cfg"; group = "u_host" }
    if (domain == "" || (group != "" && group in taken))
      next
    if (group != "")
      taken[group] = 1
    print domain, $2, "CLK"
  }
' "$netlist" > "$work/probes.txt"

for domain in wr rww cfg; do
  grep -q "^$domain \\\\u_rst_$domain/rst_q" "$work/probes.txt" \
    || fail "no register u_rst_$domain/rst_q in $netlist"
done
macros=$(grep -c '/u_macro clk0$' "$work/probes.txt" || true)
[[ $macros -ge 6 && $macros -le 10 ]] || fail "$macros SRAM macros found in $netlist, expected 6 to 10"
measures=$(grep -c 'u_measure/' "$work/probes.txt" || true)
[[ $measures -eq $macros ]] || fail "$measures measurement units for $macros macros in $netlist"
for group in u_format u_drive u_readback u_host; do
  grep -q " \\\\$group/" "$work/probes.txt" || fail "no register of $group in $netlist"
done
for domain in wr rww cfg; do
  echo "capture_pulse: $(grep -c "^$domain " "$work/probes.txt") probes on the $domain domain:"
  awk -v domain=$domain '$1 == domain { printf "capture_pulse:   %s %s\n", substr($2, 2), $3 }' \
    "$work/probes.txt"
done

# Write the probe list for the bench
# Bit i of each vector is the i-th probe of its domain, listed in probes.txt order.
awk '
  { count[$1]++; pin[$1, count[$1]] = "dut." $2 " ." $3; name[$1, count[$1]] = substr($2, 2) " " $3 }
  END {
    split("wr rww cfg", domains, " ")
    for (d = 1; d <= 3; d++) {
      domain = toupper(domains[d])
      printf "localparam int %s_PROBES = %d;\n", domain, count[domains[d]]
    }
    print ""
    for (d = 1; d <= 3; d++) {
      domain = domains[d]
      printf "wire [%d:0] %s_probe = {", count[domain] - 1, domain
      for (i = count[domain]; i >= 1; i--)
        printf "%s%s", pin[domain, i], (i > 1 ? ", " : "};\n")
    }
    print ""
    print "function automatic string probe_name(input int domain, input int index);"
    for (d = 1; d <= 3; d++) {
      domain = domains[d]
      for (i = 1; i <= count[domain]; i++)
        printf "  if (domain == %d && index == %d) return \"%s\";\n", d - 1, i - 1, name[domain, i]
    }
    print "  return \"unknown\";"
    print "endfunction"
  }
' "$work/probes.txt" > "$work/capture_probes.svh"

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
# The SRAM model comes after the cell models, whose timescale it takes.
echo "capture_pulse: compiling $netlist"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -I "$work" -s capture_pulse_sim \
  -o "$work/capture_pulse.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_copy" "$netlist" "$bench" \
  > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "compilation, see $work/compile.log"; }
echo "capture_pulse: compiled in $(( $(date +%s) - start )) s"

# Sweep the trigger phase
echo "capture_pulse: simulating"
start=$(date +%s)
set +e
timeout 1200 vvp -n "$work/capture_pulse.vvp" +table="$work/capture_pulse_phases.txt" 2>&1 \
  | tee "$work/simulation.log" | grep --line-buffered '^capture_pulse' \
  | grep --line-buffered -v '^capture_pulse: \(PASS\|FAIL\)'
status=${PIPESTATUS[0]}
set -e
echo "capture_pulse: simulated in $(( $(date +%s) - start )) s, log in $work/simulation.log"
[[ $status -ne 124 ]] || fail "simulation ran past 1200 s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
[[ -s $work/capture_pulse_phases.txt ]] || fail "no phase table in $work"

# Write the summary
{
  echo "Capture pulse simulation"
  echo
  echo "Netlist: $netlist"
  echo "Phase table: $work/capture_pulse_phases.txt"
  echo "Run time: $(( $(date +%s) - run_start )) s"
  echo
  echo "Probes (clock pins):"
  for domain in wr rww cfg; do
    awk -v domain=$domain '$1 == domain { printf "  %-4s %s %s\n", $1, substr($2, 2), $3 }' \
      "$work/probes.txt"
  done
  echo
  echo "Result:"
  sed -n 's/^capture_pulse: /  /p' "$work/simulation.log" \
    | grep -v '^  capture [0-9]* of '
} > "$work/capture_pulse_summary.txt"
echo "capture_pulse: summary in $work/capture_pulse_summary.txt"

# Report the verdict last
verdict=$(grep '^capture_pulse: \(PASS\|FAIL\)' "$work/simulation.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the bench gave no verdict"
echo "$verdict"
[[ $verdict == "capture_pulse: PASS"* ]] || exit 1
