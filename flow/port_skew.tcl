# Clock arrival at the port registers

# Delay the clock of each port register that arrives early, with delay cells right at its
# clock pin, until every port register of a clock arrives within a set spread of the latest
# one. Registers are only delayed to the start of that spread, so the skew of the domain
# grows as little as possible. The tree reaches the formatter's input registers in the west channel a whole
# nanosecond before the driver registers on the east edge, while port budgets count from
# the mean arrival, and a register far from that mean would eat its port's budget.
proc port_clock_pins {patterns} {
  set pins {}
  set inputs [get_ports $patterns -filter "direction == input"]
  if {[llength $inputs] > 0} {
    foreach end [get_fanout -from $inputs -flat -endpoints_only] {
      set cell [get_cells -of_objects $end]
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        lappend pins [get_full_name $pin]
      }
    }
  }
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $outputs] > 0} {
    foreach start [get_fanin -to $outputs -flat -startpoints_only] {
      set name [get_full_name $start]
      if {[string first / $name] >= 0 && [get_property $start direction] eq "input"} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

proc latest_arrival {pins} {
  set latest -inf
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

set fine $::env(CTS_CFG_DELAY_FINE)
set spread $::env(CTS_PORT_SPREAD)
set added 0
foreach {clock patterns} $::env(CTS_PORT_GROUPS) {
  set pins [port_clock_pins [split $patterns ,]]
  if {[llength $pins] == 0} {
    error "port_skew: no port registers on $patterns"
  }

  # Add cells in passes, re-timing between them
  set target [expr {[latest_arrival $pins] - $spread}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set early 0
    set earliest $target
    set latest -inf
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      set gap [expr {$target - $arrival}]
      set count [expr {max(0, round($gap / $::env(CTS_DELAY_FINE_NS)))}]
      if {$count == 0} {
        continue
      }
      incr early
      set cells [lrepeat $count $fine]
      set instance [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      set dbu [[ord::get_db_block] getDefUnits]
      lassign [$instance getLocation] x y
      foreach cell $cells {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name port_delay
        incr added
      }
    }
    puts [format "port_skew: %s pass %d, %d port registers from %.3f to %.3f ns, %d delayed" \
      $clock $pass [llength $pins] $earliest $latest $early]
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
puts "port_skew: $added delay cells at port registers"
