# Repair and detailed placement of wpc

set build $::env(BUILD_DIR)
read_db [file join $build scan_stitch.odb]
source flow/libraries.tcl
set block [ord::get_db_block]
source flow/constraints.tcl

# Keep probe and low-power cells out of repair
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(DATA_DONT_USE)
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and long wires
buffer_ports -buffer_cell $::env(PLACE_PORT_BUFFER)
repair_design
global_connect
puts "detail_place: design area after repair"
report_design_area

# Legalize
# Tie cells keep a site clear on both sides, because some neighbours break the nwell and
# poly rules beside them.
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
source flow/legalize.tcl
legalize
optimize_mirroring
check_placement -verbose

write_db [file join $build detail_place.odb]
puts "detail_place: wrote [file join $build detail_place.odb]"

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
puts "detail_place: placement and grid checks passed"
