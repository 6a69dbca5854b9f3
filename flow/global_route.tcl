# Global routing of wpc

set build $::env(BUILD_DIR)
set reports [file join $build reports]
read_db [file join $build cts.odb]
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/legalize.tcl
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
foreach layer {met1 met2 met3 met4} adjustment $::env(PLACE_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_report_file [file join $reports global_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
puts "global_route: timing on the routed estimate, before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on the routed parasitics, and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
legalize
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $reports global_route_repair.rpt]

# Repair antennas
repair_antennas $::env(ROUTE_DIODE_CELL) -iterations $::env(ROUTE_ANTENNA_ITERATIONS)
check_placement -verbose
global_connect

# Repair the slew that the antenna wires and diodes added, and route the changes again
# A second round repairs the nets that the first one's routes moved.
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
  repair_design
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
    -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
  legalize
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file [file join $reports global_route_round$round.rpt]
}

# Report
estimate_parasitics -global_routing
puts "global_route: timing on the routed estimate, after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -digits 3 \
  > [file join $reports timing_global_route.rpt]
report_checks -path_delay min -group_path_count 3 -digits 3 \
  >> [file join $reports timing_global_route.rpt]
report_design_area

write_db [file join $build global_route.odb]
puts "global_route: wrote [file join $build global_route.odb]"
