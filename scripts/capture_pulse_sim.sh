#!/usr/bin/env bash
# Capture pulse simulation of wpc

set -euo pipefail

fail() {
  echo "capture_pulse: FAIL, $*"
  exit 1
}

# Check the tools and inputs
# With an SDF file, its cell list and clock arrivals beside it, the clock networks run with
# their delays.
for tool in iverilog vvp timeout awk perl; do
  command -v $tool > /dev/null || fail "no $tool"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
build=${BUILD_DIR:-build/wpc}
netlist=${1:-$build/scan_stitch.v}
work=${2:-$build/capture_sim}
sdf=${3:-}
sdf_cells=${sdf%.sdf}.cells
sdf_arrivals=${sdf%.sdf}.arrivals
bench=$(dirname "$0")/capture_pulse_sim.sv
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
inputs=("$netlist" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram")
if [[ -n $sdf ]]; then
  inputs+=("$sdf" "$sdf_cells" "$sdf_arrivals")
fi
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"
rm -f "$work/capture_probes.svh" "$work/capture_pulse.vvp" "$work/capture_pulse_phases.txt" \
  "$work/capture_pulse_summary.txt" "$work/netlist.v" "$work/delays.sdf" "$work/static_timing.txt"
run_start=$(date +%s)

# Choose the clock pins to watch
# The first probe of each domain is its controller output. Every other probe is the clock pin
# of a register or macro found by its instance name, so clock buffers added by the clock tree
# or by repair come between the controller and the probe.
awk -v RS=';' '
  $1 ~ /^sky130_fd_sc_hd__mux2/ && $2 ~ /^\\(u_ctrl_wr\/u_mux|u_ctrl_rww\/u_mux|u_cfg_mux)\/u_cell$/ {
    domain = $2 ~ /u_ctrl_wr/ ? "wr" : $2 ~ /u_ctrl_rww/ ? "rww" : "cfg"
    print domain, $2, "X"
    next
  }
  $1 ~ /^sky130_sram_/ && $2 ~ /^\\g_track\[[0-9]+\]\.u_sram\// {
    leaves[++count] = "wr " $2 " clk0"
    leaves[++count] = "wr " $2 " clk1"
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
    leaves[++count] = domain " " $2 " CLK"
  }
  END {
    for (i = 1; i <= count; i++)
      print leaves[i]
  }
' "$netlist" > "$work/probes.txt"

for domain in wr rww cfg; do
  grep -q "^$domain \\\\u_rst_$domain/rst_q" "$work/probes.txt" \
    || fail "no register u_rst_$domain/rst_q in $netlist"
  [[ $(grep -c "^$domain .* X$" "$work/probes.txt") -eq 1 ]] || fail "no clock controller output of $domain in $netlist"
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

# Run-time copy of the netlist
# Icarus splits an SDF instance name at every period, also at an escaped one, so the copy
# turns each period inside an escaped name (g_track[0].u_sram) into an underscore.
perl -pe 's/(\\\S+)/(my $name = $1) =~ tr{.}{_}; $name/ge' "$netlist" > "$work/netlist.v"
names=$(grep -o '\\[^ ]*' "$netlist" | sort -u | wc -l)
[[ $(grep -o '\\[^ ]*' "$work/netlist.v" | sort -u | wc -l) -eq $names ]] \
  || fail "renaming the escaped names of $netlist made two of them equal"

# Write the probe list for the bench
# Bit i of each vector is the i-th probe of its domain, listed in probes.txt order.
awk '
  {
    reference = $2
    gsub(/\./, "_", reference)
    count[$1]++
    pin[$1, count[$1]] = "dut." reference " ." $3
    name[$1, count[$1]] = substr($2, 2) " " $3
  }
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

# Run-time copy of the SDF
# Only the cells of the clock networks and controllers and the logic behind their enables and
# selects keep their delays, with the wires into those cells and into the probes. No other
# cell can change a clock pulse, and Icarus needs about 12 minutes to annotate every cell of
# this netlist and over an hour for every wire. The SRAM model has no timing and Icarus takes
# no timing checks, so both are left out.
options=(-DFUNCTIONAL -DUNIT_DELAY=#0)
if [[ -n $sdf ]]; then
  awk '
    function plain(name) {
      gsub(/\\/, "", name)
      return name
    }
    FILENAME == ARGV[1] {
      kept[$0] = 1
      listed++
      next
    }
    FILENAME == ARGV[2] {
      pin = substr($2, 2) "." $3
      probes[pin] = 1
      next
    }
    /^ \(CELL$/ {
      head = $0
      state = "head"
      next
    }
    state == "head" {
      head = head "\n" $0
      if ($1 ~ /^\(INSTANCE/) {
        name = $2
        sub(/\)$/, "", name)
        name = plain(name)
        top = name == ""
        state = (top || (name in kept)) ? "kept" : "dropped"
        if (state == "kept" && !top) {
          print head
          cells++
        }
        if (top)
          interconnects = head "\n  (DELAY\n   (ABSOLUTE"
      }
      next
    }
    state == "kept" && /^  \(TIMINGCHECK/ {
      checks = 1
    }
    state == "kept" && checks {
      checks = $0 !~ /^  \)$/
      next
    }
    state == "kept" && top && /^    \(INTERCONNECT/ {
      load = plain($3)
      pin = load
      sub(/\.[^.]*$/, "", load)
      if ((load in kept) || (pin in probes)) {
        interconnects = interconnects "\n" $0
        wires++
        if (pin in probes)
          probed[pin] = 1
      }
      next
    }
    state == "kept" && top && /^ \)$/ {
      if (wires > 0)
        print interconnects "\n   )\n  )\n )"
      state = ""
      next
    }
    state == "kept" && top {
      next
    }
    state != "" && state != "head" {
      if (state == "kept")
        print
      if ($0 ~ /^ \)$/)
        state = ""
      next
    }
    {
      print
    }
    END {
      for (pin in probes)
        if (!(pin in probed) && pin !~ /\.X$/)
          missing++
      printf "capture_pulse: %d of %d listed cells and %d wires annotated, %d probe pins without a wire delay\n", \
        cells, listed, wires, missing > "/dev/stderr"
    }
  ' "$sdf_cells" "$work/probes.txt" "$sdf" 2> "$work/sdf_filter.log" | sed 's/\\\./_/g' > "$work/delays.sdf"
  cat "$work/sdf_filter.log"
  grep -q ' 0 probe pins without' "$work/sdf_filter.log" || fail "a probe pin has no wire delay in $sdf"
  [[ $(grep -c '(IOPATH' "$work/delays.sdf") -gt 0 ]] || fail "no cell delay of $sdf_cells in $sdf"
  options=(-gspecify -ginterconnect -Tmax "-DCAPTURE_SDF=\"$work/delays.sdf\"")
fi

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
# The SRAM model comes after the cell models, whose timescale it takes. Without FUNCTIONAL
# the cell models carry specify blocks, and -Tmax takes the largest of each SDF triple.
echo "capture_pulse: compiling $netlist${sdf:+ with $sdf}"
start=$(date +%s)
iverilog -g2012 "${options[@]}" -I "$work" -s capture_pulse_sim -o "$work/capture_pulse.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_copy" "$work/netlist.v" "$bench" \
  > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "compilation, see $work/compile.log"; }
echo "capture_pulse: compiled in $(( $(date +%s) - start )) s"

# Sweep the trigger phase
echo "capture_pulse: simulating"
start=$(date +%s)
set +e
timeout -s KILL 3600 vvp -n "$work/capture_pulse.vvp" +table="$work/capture_pulse_phases.txt" 2>&1 \
  | tee "$work/simulation.log" | grep --line-buffered '^capture_pulse\|^SDF' \
  | grep --line-buffered -v '^capture_pulse: \(PASS\|FAIL\|probe\)'
status=${PIPESTATUS[0]}
set -e
echo "capture_pulse: simulated in $(( $(date +%s) - start )) s, log in $work/simulation.log"
[[ $status -ne 137 ]] || fail "simulation ran past 3600 s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
[[ -s $work/capture_pulse_phases.txt ]] || fail "no phase table in $work"
! grep -q '^SDF' "$work/simulation.log" || fail "the simulator did not take every delay of $work/delays.sdf"

# Hold the simulated clocks to static timing
# At every probe the free-running rising edge must arrive when static timing has it, and so
# must the falling edge, which the high width gives.
if [[ -n $sdf ]]; then
  awk -v tolerance=10 '
    FILENAME == ARGV[1] {
      rise[$1 " " $2] = $3 * 1000
      fall[$1 " " $2] = $4 * 1000
      next
    }
    /^capture_pulse: source / {
      domain = $3
      sub(/,$/, "", domain)
      period[domain] = $5
      source_high[domain] = $8
      next
    }
    /^capture_pulse: probe / {
      probe = $4 " " $5
      sub(/,$/, "", probe)
      for (i = 6; i <= NF && $i != "free-running"; i++)
        continue
      high = $(i + 2) * 1000
      delay = $(i + 6) * 1000
      probes++
      if (!(probe in rise) || !($3 in period) || $(i + 6) == "-") {
        printf "capture_pulse: probe %s has no static timing or no free-running delay\n", probe
        faults++
        next
      }
      rise_error = delay - rise[probe]
      fall_error = delay + high - source_high[$3] - (fall[probe] - period[$3] / 2)
      worst = rise_error < 0 ? -rise_error : rise_error
      worst = fall_error > worst ? fall_error : -fall_error > worst ? -fall_error : worst
      if (worst > largest)
        largest = worst
      if (worst > tolerance) {
        printf "capture_pulse: probe %s, rising edge %+.1f ps and falling edge %+.1f ps from static timing\n", \
          probe, rise_error, fall_error
        faults++
      }
    }
    END {
      printf "capture_pulse: %d probes against static timing, largest difference %.1f ps, %d over %d ps\n", \
        probes, largest, faults, tolerance
      exit (probes == 0 || faults > 0)
    }
  ' "$sdf_arrivals" "$work/simulation.log" | tee "$work/static_timing.txt" \
    || fail "the simulated clock edges differ from static timing, see $work/static_timing.txt"
fi

# Write the summary
{
  echo "Capture pulse simulation"
  echo
  echo "Netlist: $netlist"
  echo "Delays: ${sdf:-none}"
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
  if [[ -n $sdf ]]; then
    sed 's/^capture_pulse: /  /' "$work/static_timing.txt"
  fi
} > "$work/capture_pulse_summary.txt"
echo "capture_pulse: summary in $work/capture_pulse_summary.txt"

# Report the probes and the verdict last
grep '^capture_pulse: probe' "$work/simulation.log" || true
verdict=$(grep '^capture_pulse: \(PASS\|FAIL\)' "$work/simulation.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the bench gave no verdict"
echo "$verdict"
[[ $verdict == "capture_pulse: PASS"* ]] || exit 1
