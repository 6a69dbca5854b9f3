# Global routing of wpc

set build $::env(BUILD_DIR)
set reports [file join $build reports]
read_db [file join $build cts.odb]
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/legalize.tcl
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(DATA_DONT_USE)
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
foreach layer {met1 met2 met3 met4} adjustment $::env(PLACE_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_report_file [file join $reports global_route_congestion.rpt] -verbose

# Keep the guides of the clock trunks, express wires and taps from the first route
# The incremental routes of the repairs below rip up and route again nets that cross the gcells
# which the new cells fill, clock nets too. With met3 and met4 given whole to routing, a wpc8
# trunk run of 760 um came back with 3.8 mm of guides (0.73 ns of slew at ss on the estimate),
# and run 025's slowest clk_rww run was such a detour. ROUTE_CLOCK_GUIDE_LIMIT, where it is
# set, is the growth of a tree net's guides over its first route beyond which the first
# route's guides are put back at the end of this stage, if the net's pins are the same.
set clock_guides [dict create]
if {[info exists ::env(ROUTE_CLOCK_GUIDE_LIMIT)]} {
  proc tree_net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    return $guides
  }
  proc guide_length {guides} {
    set length 0
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return $length
  }
  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set roots [lmap {name orientation line} $::env(CTS_TRUNK_LINES) {set name}]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    foreach root $roots {
      if {[string match ${root}_trunk_* $name] || [string match ${root}_express_* $name] || \
          ([string match ${root}_tap_* $name] && ![string match *_leaf_* $name])} {
        dict set clock_guides $name [list [net_pins $net] [tree_net_guides $net]]
      }
    }
  }
  puts "global_route: kept the first route of [dict size $clock_guides] clock tree nets"
}
estimate_parasitics -global_routing
puts "global_route: timing on the routed estimate, before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on the routed parasitics, and route the changes again
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
legalize
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $reports global_route_repair.rpt]

# Repair antennas
repair_antennas $::env(ROUTE_DIODE_CELL) -iterations $::env(ROUTE_ANTENNA_ITERATIONS)
check_placement -verbose
global_connect

# Repair the slew that the antenna wires and diodes added, and route the changes again
# Later rounds repair the nets that the earlier ones' routes and legalization moved. Clock
# wires are not split here, because buffers added to a balanced tree at this stage put a
# clk_rww port register 0.57 ns off its clock's mean.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
    -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
  legalize
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file [file join $reports global_route_round$round.rpt]
}

# Report
estimate_parasitics -global_routing
puts "global_route: timing on the routed estimate, after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -digits 3 \
  > [file join $reports timing_global_route.rpt]
report_checks -path_delay min -group_path_count 3 -digits 3 \
  >> [file join $reports timing_global_route.rpt]
report_design_area

# Repair hold in shift
# In shift every domain runs on clk_scan, so the paths between domains, which the functional
# constraints leave to their synchronizers, become paths of one clock and need hold. The
# shift constraints hold scan_mode and scan_en at 1, so only clk_scan reaches the registers
# while they are read on top of the functional ones. Nothing after this step times the design
# in this session.
estimate_parasitics -global_routing
global_route -start_incremental
read_sdc constraints/wpc_shift.sdc
set_propagated_clock [all_clocks]

# Drop the functional SDC's exceptions on the scan ports, which outlast the shift SDC. Read
# with them, the scan inputs showed +0.21 ns of shift hold at ss where the shift SDC alone
# gives -0.31 ns.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
puts "global_route: shift hold before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
legalize
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $reports global_route_shift.rpt]
estimate_parasitics -global_routing
puts "global_route: shift hold after repair"
report_worst_slack -min

# Put back the first route of the clock tree nets that the repairs' routes made much longer
if {[dict size $clock_guides] > 0} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name kept} $clock_guides {
    lassign $kept pins guides
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "global_route: clock tree net $name is gone"
    }
    set now [tree_net_guides $net]
    set before [guide_length $guides]
    set after [guide_length $now]
    if {$after <= $::env(ROUTE_CLOCK_GUIDE_LIMIT) * $before} {
      continue
    }
    if {[net_pins $net] ne $pins} {
      puts [format "global_route: %s grew from %.0f to %.0f um of guides, pins changed, left" $name \
        [expr {double($before) / [$block getDefUnits]}] [expr {double($after) / [$block getDefUnits]}]]
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested to_term
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set made [odb::dbGuide_create $net $layer $via $rect $congested]
      $made setIsConnectedToTerm $to_term
    }
    incr restored
    puts [format "global_route: %s grew from %.0f to %.0f um of guides, first route put back" $name \
      [expr {double($before) / [$block getDefUnits]}] [expr {double($after) / [$block getDefUnits]}]]
  }
  puts "global_route: first route put back on $restored clock tree nets"
}

write_db [file join $build global_route.odb]
puts "global_route: wrote [file join $build global_route.odb]"
