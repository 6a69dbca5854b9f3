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
set_dont_use $::env(DATA_DONT_USE)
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
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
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
# Later rounds repair the nets that the earlier ones' routes and legalization moved. Clock
# wires are not split here, because buffers added to a balanced tree at this stage put a
# clk_rww port register 0.57 ns off its clock's mean.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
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

# Repair hold in shift
# In shift every domain runs on clk_scan, so the paths between domains, which the functional
# constraints leave to their synchronizers, become paths of one clock and need hold. The
# shift constraints hold scan_mode and scan_en at 1, so only clk_scan reaches the registers
# while they are read on top of the functional ones. Nothing after this step times the design
# in this session.
estimate_parasitics -global_routing
global_route -start_incremental
read_sdc constraints/wpc_shift.sdc
set_propagated_clock [all_clocks]

# Drop the functional SDC's exceptions on the scan ports, which outlast the shift SDC. Read
# with them, the scan inputs showed +0.21 ns of shift hold at ss where the shift SDC alone
# gives -0.31 ns.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
puts "global_route: shift hold before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
legalize
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $reports global_route_shift.rpt]
estimate_parasitics -global_routing
puts "global_route: shift hold after repair"
report_worst_slack -min

write_db [file join $build global_route.odb]
puts "global_route: wrote [file join $build global_route.odb]"
