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

# Check antennas on the drawn wires
check_antennas -report_file [file join $reports antenna.rpt]

write_db [file join $build detail_route.odb]
puts "detail_route: wrote [file join $build detail_route.odb]"
