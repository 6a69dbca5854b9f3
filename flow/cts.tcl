# Clock trees of wpc

set build $::env(BUILD_DIR)
read_db [file join $build detail_place.odb]
source flow/corners.tcl
set block [ord::get_db_block]
source flow/constraints.tcl
source flow/legalize.tcl

set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# Place the clock controllers beside their ports
source flow/clock_roots.tcl
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
legalize
estimate_parasitics -placement

# Fix the controllers where they are, so that each trunk starts at its port
foreach inst $controller_cells {
  $inst setPlacementStatus FIRM
}

# Build the trees below the test multiplexers
# The port drives only its controller ahead of the multiplexer, so no tree is built there.
# The tree builder rooted each register tree near the middle of its sinks and spread it back
# over the die in five levels, so the latest clk_wr sink was reached in 6.4 ns at ss. Trunks
# of inverters along the channels, taps and one level of leaves reach it in four stages.
source flow/clock_tree.tcl
estimate_parasitics -placement

# Hold the scan controls while the steps below measure clock arrivals
# With scan_en free, the timer carries its data arrival through each clock gate's test
# enable to every register's clock pin, up to 4.5 ns later than the clock itself.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Balance the leaves, delay the clk_cfg root and line up the port registers
source flow/clock_balance.tcl
source flow/cfg_root_delay.tcl
source flow/port_skew.tcl

# Line up clk_scan across the domains
source flow/scan_clock.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]

# Buffer the controllers' own registers
# Ahead of its gate the port drives the controller's few registers, which still get a
# buffer of their own, so that no register hangs on a clock port directly.
foreach port {clk_wr clk_rww} {
  set net [get_nets $port]
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "is_clock"] {
    if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "cts: no registers on the $port port"
  }
  set instance [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$instance getLocation] x y
  insert_buffer -buffer_cell $::env(CTS_CONTROLLER_BUFFER) -net [get_full_name $net] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name controller_clock
  puts "cts: [llength $pins] controller registers on $port buffered"
}

# Read the constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# Legalize the tree buffers
legalize
global_connect
estimate_parasitics -placement

# Report the trees
puts "cts: clock trees before repair"
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners, with data cells only
set_dont_use $::env(DATA_DONT_USE)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)

# Legalize the repair
legalize
optimize_mirroring
check_placement -verbose
global_connect

# Report the repaired design
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area

# Mark every net of the clock networks as a clock net
# The cells that insert_buffer adds leave signal nets, and global routing keeps only clock
# nets on the clock layers. The trace runs back from the register and macro clock pins through
# each cell's clock input, so the clk_scan branches, which func mode holds off, are marked too.
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {([$master isSequential] && [$mterm getSigType] eq "CLOCK") ||
        ([$master isBlock] && [string match clk* [$mterm getName]])} {
      lappend queue [$iterm getNet]
    }
  }
}
set clock_nets [dict create]
set marked 0
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr marked
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A0 A1 CLK} &&
          [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "cts: [dict size $clock_nets] clock nets, $marked of them marked as clock nets here"

write_db [file join $build cts.odb]
puts "cts: wrote [file join $build cts.odb]"
