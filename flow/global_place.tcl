# Global placement of wpc

set build $::env(BUILD_DIR)
read_db [file join $build scan.odb]
source flow/libraries.tcl
set block [ord::get_db_block]

read_sdc $::env(FLOW_SDC)

# Keep probe and low-power cells out of repair
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(DATA_DONT_USE)

# Wire parasitics and routing layers
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# Place pins from a first placement that leaves them out
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
source flow/pins.tcl

# Timing- and routability-driven placement
# The timing-driven passes repair only virtually, because buffers kept from an early,
# still overlapping placement took a third of the area allowed for the tree and repair.
global_placement {*}$::env(PLACE_GPL_FLAGS) \
  -density $density -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Connect the supplies of the buffers that timing-driven placement added
global_connect

write_db [file join $build global_place.odb]
puts "global_place: wrote [file join $build global_place.odb]"
