# Delay of the clk_cfg root

# Mean clock arrival at a clock's register pins, from the slow corner
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_ctrl_* $name]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "cfg_root_delay: no register pins on $clock"
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Find the root of the clk_cfg tree behind its test multiplexer
set root_pin [get_pins $::env(CTS_CFG_ROOT_PIN)]
set root_net [get_name [get_nets -of_objects $root_pin]]
set root_location [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $root_pin]]] getLocation]
set dbu [[ord::get_db_block] getDefUnits]
set location [list [expr {double([lindex $root_location 0]) / $dbu}] [expr {double([lindex $root_location 1]) / $dbu}]]

# Add delay cells at the root until clk_cfg arrives with clk_wr
# Coarse cells go first while the gap exceeds the delay of one, then fine cells while it
# exceeds half the delay of one.
proc add_delay {cell} {
  upvar root_net root_net location location added added
  if {$added >= 40} {
    error "cfg_root_delay: 40 delay cells did not close the gap"
  }
  insert_buffer -buffer_cell $cell -net $root_net -location $location \
    -buffer_name clk_cfg_delay_$added
  incr added
  estimate_parasitics -placement
}

set added 0
set gap [expr {[mean_arrival clk_wr] - [mean_arrival clk_cfg]}]
puts [format "cfg_root_delay: clk_cfg arrives %.3f ns before clk_wr" $gap]
foreach {cell share} [list $::env(CTS_CFG_DELAY_COARSE) 1.0 $::env(CTS_CFG_DELAY_FINE) 0.5] {
  set delay 0.0
  while {$gap > $share * $delay && $gap > 0.0} {
    add_delay $cell
    set new_gap [expr {[mean_arrival clk_wr] - [mean_arrival clk_cfg]}]
    set delay [expr {$gap - $new_gap}]
    set gap $new_gap
    puts [format "cfg_root_delay: %s adds %.3f ns, gap now %.3f ns" $cell $delay $gap]
  }
}
puts [format "cfg_root_delay: %d delay cells, clk_cfg arrives %.3f ns after clk_wr" $added [expr {-$gap}]]
