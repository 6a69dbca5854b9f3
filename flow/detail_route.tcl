# Detailed routing of wpc

set build $::env(BUILD_DIR)
set reports [file join $build reports]
read_db [file join $build global_route.odb]
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# Route on the signal layers set above, which leave met5 to the power grid
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc [file join $reports detail_route_drc.rpt] \
  -verbose 1

# Repair the antennas of the drawn wires, and route the changes
# Global routing's repair judged the guides, and the drawn wires differ from them. Each new
# route can move other long nets, so the check and repair repeat for a few rounds.
check_antennas -report_file [file join $reports antenna_first.rpt]
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas]} {
    break
  }
  puts "detail_route: antenna repair, round $round"
  repair_antennas $::env(ROUTE_DIODE_CELL) -iterations $::env(ROUTE_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  check_placement -verbose
  global_connect
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc [file join $reports detail_route_drc.rpt] \
    -verbose 1
}
check_antennas -report_file [file join $reports antenna.rpt]

write_db [file join $build detail_route.odb]
puts "detail_route: wrote [file join $build detail_route.odb]"
