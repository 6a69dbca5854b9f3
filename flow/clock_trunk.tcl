# Clock trunks from the test multiplexers

# Lay a chain of repeaters from each test multiplexer to the first buffers of its tree, first
# along x and then along y. The tree builder puts those buffers in the middle of the sinks
# and leaves the whole stretch from the multiplexer to them as one wire.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spacing [expr {$::env(CTS_TRUNK_SPACING) * $dbu}]

foreach driver_pin $::env(CTS_TRUNKS) {
  set pin [get_pins $driver_pin]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$driver getLocation] x0 y0

  # Middle of the loads
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $driver} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_trunk: $net_name has no loads"
  }
  set x1 [expr {round($x_sum / $count)}]
  set y1 [expr {round($y_sum / $count)}]

  # Points spread evenly along the path
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {int(double($length) / $spacing)}]
  set points {}
  for {set i 1} {$i <= $repeaters} {incr i} {
    set along [expr {double($length) * $i / ($repeaters + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }

  # Insert the repeaters from the far end, each between the multiplexer and the one before
  set current $net_name
  for {set i [expr {$repeaters - 1}]} {$i >= 0} {incr i -1} {
    set repeater [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $current \
      -location [lindex $points $i] -buffer_name trunk_repeater_$i -net_name trunk_wire_$i]
    set current [get_full_name [get_nets -of_objects \
      [get_pins -of_objects $repeater -filter "direction == input"]]]
  }
  puts [format "clock_trunk: %s, %d repeaters over %.0f um to %d loads around (%.1f, %.1f) um" \
    $net_name $repeaters [expr {double($length) / $dbu}] $count [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}]]
}
