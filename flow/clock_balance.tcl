# Balance of the leaf buffers

# The builder's tree reaches the leaf buffers near its root well ahead of those behind long
# branches, by up to 1.1 ns on clk_wr at the slow corner. Delay cells ahead of each early
# leaf buffer bring its sinks to within a window below the latest leaf of the domain, so the
# skew shrinks and the insertion delay does not grow.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Group each clock's sinks by the buffer that drives them
# An SRAM clock pin counts as a sink like a flip-flop, so the cell that drives it, its tap or
# the buffer beside the pin, is a leaf of one load.
proc leaf_groups {clock} {
  set groups [dict create]
  set loads [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match u_ctrl_* [get_full_name $pin]]} {
      continue
    }
    if {!$::env(CTS_BALANCE_SRAM_PINS) &&
        [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    dict set ::cells_by_name $name $cell
    dict lappend groups $name $pin
    dict set loads $name [llength [get_pins -of_objects $net -filter "direction == input"]]
  }

  # Keep only buffers that drive sinks alone
  # A buffer higher in the tree that also drives a few sinks would delay every leaf below it.
  set leaves [dict create]
  dict for {name pins} $groups {
    if {[llength $pins] == [dict get $loads $name]} {
      dict set leaves $name $pins
    } else {
      lappend ::mixed_drivers $name $pins
    }
  }
  puts [format "clock_balance: %s, %d of %d sink drivers are leaves" $clock \
    [dict size $leaves] [dict size $groups]]
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Add delay cells in passes, coarse ones first and fine ones after re-timing
set cells_by_name [dict create]
set window $::env(CTS_BALANCE_WINDOW)
set added 0
foreach clock $::env(CTS_BALANCE_CLOCKS) {

  # Give the sinks of buffers higher in the tree a leaf buffer of their own, in their middle
  set mixed_drivers {}
  leaf_groups $clock
  foreach {name pins} $mixed_drivers {
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + double($pin_x) / [llength $pins]}]
      set y [expr {$y + double($pin_y) / [llength $pins]}]
    }
    insert_buffer -buffer_cell $::env(CTS_BALANCE_LEAF_BUFFER) -net $net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name leaf_split
    incr added
  }
  if {[llength $mixed_drivers] > 0} {
    puts "clock_balance: $clock, [expr {[llength $mixed_drivers] / 2}] sink groups split off"
    estimate_parasitics -placement
  }
  set groups [leaf_groups $clock]
  if {[dict size $groups] == 0} {
    error "clock_balance: no leaf buffers on $clock"
  }

  # Delay early taps first, with one chain ahead of a tap in place of one ahead of each leaf
  # A tap that clocks an SRAM pin from its trunk driver, without a buffer beside the pin, is
  # delayed as a tap of its own, because its driver feeds the other taps of the stretch.
  set taps [dict create]
  dict for {leaf pins} $groups {
    set input [lindex [get_pins -of_objects [dict get $cells_by_name $leaf] -filter "direction == input"] 0]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    set tap [get_cells -of_objects $driver]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getMaster] isBlock]} {
      foreach load [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
        if {![dict exists $groups [get_full_name [get_cells -of_objects $load]]]} {
          set tap [dict get $cells_by_name $leaf]
          break
        }
      }
    }
    dict set cells_by_name [get_full_name $tap] $tap
    dict lappend taps [get_full_name $tap] {*}$pins
  }
  set means [dict create]
  dict for {tap pins} $taps {
    dict set means $tap [mean_arrival $pins]
  }
  set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $::env(CTS_BALANCE_TAP_WINDOW)}]
  set delayed 0
  dict for {tap mean} $means {
    set gap [expr {$target - $mean}]
    set coarse [expr {max(0, int(($gap - 0.4) / $::env(CTS_DELAY_COARSE_NS)))}]
    set fine [expr {max(0, round(($gap - $coarse * $::env(CTS_DELAY_COARSE_NS)) / $::env(CTS_DELAY_FINE_NS)))}]
    set cells [concat [lrepeat $coarse $::env(CTS_CFG_DELAY_COARSE)] [lrepeat $fine $::env(CTS_CFG_DELAY_FINE)]]
    if {[llength $cells] == 0} {
      continue
    }
    incr delayed
    set cell [dict get $cells_by_name $tap]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    foreach master $cells {
      insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name tap_delay
      incr added
    }
  }
  puts [format "clock_balance: %s, %d of %d taps delayed to %.3f ns" $clock $delayed [dict size $taps] $target]
  estimate_parasitics -placement

  for {set pass 0} {$pass < 3} {incr pass} {
    set means [dict create]
    dict for {leaf pins} $groups {
      dict set means $leaf [mean_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set target [expr {$latest - $window}]
    set delayed 0
    dict for {leaf mean} $means {
      set gap [expr {$target - $mean}]
      # The first coarse cell adds about 0.4 ns more than the next, because it drives the
      # leaf buffer's larger input, so it is taken only where the gap holds that much.
      if {$pass == 0} {
        set coarse [expr {max(0, int(($gap - 0.4) / $::env(CTS_DELAY_COARSE_NS)))}]
        set gap [expr {$gap - $coarse * $::env(CTS_DELAY_COARSE_NS)}]
      } else {
        set coarse 0
      }
      set fine [expr {max(0, round($gap / $::env(CTS_DELAY_FINE_NS)))}]
      set cells [concat [lrepeat $coarse $::env(CTS_CFG_DELAY_COARSE)] \
        [lrepeat $fine $::env(CTS_CFG_DELAY_FINE)]]
      if {[llength $cells] == 0} {
        continue
      }
      incr delayed

      # Chain the cells ahead of the leaf buffer's input, beside it
      set cell [dict get $cells_by_name $leaf]
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      foreach master $cells {
        set net [get_full_name [get_nets -of_objects $input]]
        insert_buffer -buffer_cell $master -net $net -load_pins $input \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name leaf_delay
        incr added
      }
    }
    puts [format "clock_balance: %s pass %d, %d leaves from %.3f to %.3f ns, %d delayed" \
      $clock $pass [dict size $groups] $earliest $latest $delayed]
    if {$delayed == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
puts "clock_balance: $added delay cells ahead of leaf buffers"
