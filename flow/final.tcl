# Final database of wpc

set build $::env(BUILD_DIR)
set reports [file join $build reports]
read_db [file join $build eco.odb]
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# Fill the rows
filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose
global_connect

# Write the database, DEF and netlist before any extraction
write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells $::env(ROUTE_FILL_CELLS) [file join $build final.v]
puts "final: wrote final.odb, final.def and final.v"

# Report the routed design
report_design_area
check_antennas
