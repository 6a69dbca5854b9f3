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

# Fix the controllers where they are, because the tree builder otherwise moves each test
# multiplexer to the middle of its sinks.
foreach inst $controller_cells {
  $inst setPlacementStatus FIRM
}

# Build the trees below the test multiplexers
# The port drives only its controller ahead of the multiplexer, so no tree is built there.
# Sinks are clustered so that every leaf buffer drives a compact group, and the macros get
# their own tree with one leaf for at most two clock pins, because a leaf for four macros
# spread over 1.4 mm left their clock pins at over 0.75 ns of slew. Non-default rules are
# left off, because post-tree repair stopped on them (ODB-0445) in other sky130 runs of this
# OpenROAD. Dummy loads are left off too, because with both corners read the builder finds
# no layout for its dummy cell (CTS-0118).
# The builder buffers its own branches at a fixed spacing and at branch points, so that
# every path from the root passes the same number of buffers over the same wire length.
# Without that it left branches of up to 1.1 mm unbuffered, and the wire repair below then
# put up to seven buffers on some branches and none on others (2.6 ns of clk_wr skew).
clock_tree_synthesis \
  -clk_nets $::env(CTS_CLOCK_NETS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -branching_point_buffers_distance $::env(CTS_BRANCH_DISTANCE) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# Lay the trunks
source flow/clock_trunk.tcl

# Split long clock wires
# The builder's estimate left the macro tree and the last level of the register trees
# driving up to 0.7 pF of wire, with slews of 1.0 to 1.5 ns at the SRAM clock pins. The
# split comes ahead of the delay steps below, because they measure arrivals, and a long
# wire's slew made those arrivals up to 4 ns late.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)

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

# Repair setup, then hold at both corners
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

write_db [file join $build cts.odb]
puts "cts: wrote [file join $build cts.odb]"
