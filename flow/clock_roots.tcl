# Clock controllers beside their ports

set controller_cells {}

# Move each controller's cells to a point just inside the core from its clock port, so that
# the port, the gate, the test multiplexer and the root of the tree lie together. The
# placer had pulled them towards the middle of their sinks, which put up to 1.5 mm of
# unbuffered wire ahead of the tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set inset [expr {round($::env(CTS_ROOT_INSET) * $dbu)}]

foreach {group port_name} $::env(CTS_ROOT_GROUPS) {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "clock_roots: no port $port_name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Step inwards from the edge that holds the pin
  # A pin on no die edge sits on the notch's north face.
  if {[$box xMin] <= [$die xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set x [expr {[$core xMax] - $inset}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {[$core yMax] - $inset}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [expr {[$core yMin] + $inset}]
  } else {
    set y [expr {[$box yMax] + $inset}]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$group/*" [$inst getName]]} {
      $inst setLocation $x $y
      lappend controller_cells $inst
      incr moved
    }
  }
  if {$moved == 0} {
    error "clock_roots: no cells in $group"
  }
  puts [format "clock_roots: %d cells of %s moved beside %s at (%.1f, %.1f) um" \
    $moved $group $port_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
