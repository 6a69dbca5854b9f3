# Balance of clk_scan across the domains

# In shift every domain runs on clk_scan through its test multiplexer, so a register sees
# clk_scan's arrival at the multiplexer plus its own domain's tree. Delay cells at the
# clk_scan input of the earlier domains' multiplexers line the domains up, so that the paths
# between domains, which shift times as paths of one clock, keep their hold and the scan
# ports their window. The A1 to X arcs are cut while measuring, so that every register
# keeps the arrival of its functional clock.
create_clock -name clk_scan_balance -period 40.0 [get_ports clk_scan]
set_propagated_clock [get_clocks clk_scan_balance]

proc scan_arrivals {} {
  set totals {}
  foreach {multiplexer clock} $::env(CTS_SCAN_MULTIPLEXERS) {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match u_ctrl_* [get_full_name $pin]]} {
        continue
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count == 0} {
      error "scan_clock: no registers on $clock"
    }
    set tree [expr {$sum / $count - [get_property [get_pins $multiplexer/A0] arrival_max_rise]}]
    lappend totals [expr {[get_property [get_pins $multiplexer/A1] arrival_max_rise] + $tree}]
  }
  return $totals
}

foreach {multiplexer clock} $::env(CTS_SCAN_MULTIPLEXERS) {
  set_disable_timing -from A1 -to X [get_cells $multiplexer]
}
estimate_parasitics -placement
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
  set totals [scan_arrivals]
  set target [tcl::mathfunc::max {*}$totals]
  puts "scan_clock: pass $pass, clk_scan reaches the domains at [join [lmap total $totals {format %.3f $total}] {, }] ns"
  foreach {multiplexer clock} $::env(CTS_SCAN_MULTIPLEXERS) total $totals {
    set gap [expr {$target - $total}]
    set cells {}
    set coarse_count [expr {int(($gap - $::env(CTS_SCAN_FINE_NS)) / $::env(CTS_DELAY_COARSE_NS))}]
    set cells [lrepeat [expr {max(0, $coarse_count)}] $::env(CTS_CFG_DELAY_COARSE)]
    set remaining [expr {$gap - max(0, $coarse_count) * $::env(CTS_DELAY_COARSE_NS)}]
    lappend cells {*}[lrepeat [expr {max(0, round($remaining / $::env(CTS_SCAN_FINE_NS)))}] \
      $::env(CTS_CFG_DELAY_FINE)]
    set instance [sta::sta_to_db_inst [get_cells $multiplexer]]
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$instance getLocation] x y
    foreach cell $cells {
      set pin [get_pins $multiplexer/A1]
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_delay
      incr added
    }
  }
  estimate_parasitics -placement
}
set totals [scan_arrivals]
puts "scan_clock: $added delay cells, clk_scan now reaches the domains at [join [lmap total $totals {format %.3f $total}] {, }] ns"

foreach {multiplexer clock} $::env(CTS_SCAN_MULTIPLEXERS) {
  unset_disable_timing -from A1 -to X [get_cells $multiplexer]
}
delete_clock [get_clocks clk_scan_balance]
