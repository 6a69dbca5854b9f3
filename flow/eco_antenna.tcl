# Antenna repair after the ECO

set build $::env(BUILD_DIR)
set reports [file join $build reports]
read_db [file join $build eco_routed.odb]
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# Repair the antennas of the new wires, and route the changes
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas]} {
    break
  }
  puts "eco_antenna: antenna repair, round $round"
  repair_antennas $::env(ROUTE_DIODE_CELL) -iterations $::env(ROUTE_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  check_placement -verbose
  global_connect
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc [file join $reports eco_drc.rpt] \
    -verbose 1
}
check_antennas -report_file [file join $reports eco_antenna.rpt]

write_db [file join $build eco.odb]
puts "eco_antenna: wrote [file join $build eco.odb]"
