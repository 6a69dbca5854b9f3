# ECO of the routed wpc

# Each round reads the database and extracted wires that the Makefile names
set build $::env(BUILD_DIR)
set reports [file join $build reports]
set eco $::env(ECO_DIR)
set eco_round [file tail $eco]
file mkdir $reports $eco
read_db $::env(ECO_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/legalize.tcl
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
foreach layer {met1 met2 met3 met4} adjustment $::env(PLACE_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Read the extracted wires at the slow and fast corners
# The SPEF files come from the routed database in sessions of their own, because extraction
# reorders the wires of every net and the router then rejects them. The placement estimate
# comes first, so that nets which the ECO makes or changes get one.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} name [list $::env(SLOW_CORNER) $::env(CTS_FAST_CORNER)] {
    read_spef -corner $corner [file join $::eco $::env(DESIGN)_$name.spef]
  }
}
read_parasitics

# Worst slack of each corner, and the pins over the slew and load limits
proc report_eco {mode tag} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
        -sort_by_slack] 0]
      lappend figures [format %.3f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]
    }
    puts [format "eco: %s %s, %s: setup %s ns at %s, hold %s ns at %s" $mode $tag $corner {*}$figures]
  }
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators -digits 3
    set text [sta::redirect_string_end]
    puts "eco: $mode $tag, $check: [regexp -all {VIOLATED} $text] pins over"
  }
}

# Read the functional constraints
# The SDC measures the mean clock arrivals for its port budgets as it is read, so it follows
# the parasitics.
read_sdc constraints/wpc_func.sdc
set_propagated_clock [all_clocks]
report_eco func before

# Open the database for changes
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets {}

# Pins over a slew, grouped by the driver of their net
proc slew_nets {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition 0.75 [current_design]
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
    set net [get_nets -of_objects [get_pins $name]]
    if {$net in {"" NULL}} {
      puts "eco: $name over [format %.3f $limit] ns has no net"
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# Driver pin of a net
proc driver_of {net} {
  lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0
}

# Value of a driver that only ties, buffers and inverters feed, or an empty string
proc tied_value {pin} {
  set invert 0
  while {$pin ne "" && ![$pin is_top_level_port]} {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {$master eq $::env(TIE_CELL)} {
      return [expr {([get_property $pin lib_pin_name] eq "HI") ^ $invert}]
    }
    set cell [get_lib_cells -of_objects $inst]
    if {[$cell is_inverter]} {
      set invert [expr {!$invert}]
    } elseif {![$cell is_buffer]} {
      return ""
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set pin [driver_of [get_full_name [get_nets -of_objects $input]]]
  }
  return ""
}

# Delete a cell that drives nothing, and then the cells that only it loaded
proc remove_unloaded {inst} {
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -of_objects $output]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
      return
    }
  }
  set inputs {}
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -of_objects $pin]
    if {$net ni {"" NULL}} {
      lappend inputs [get_full_name $net]
    }
  }
  puts "eco: removing [get_full_name $inst], which drives nothing"
  delete_instance $inst
  foreach name $inputs {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    if {![llength [get_pins -quiet -of_objects $net]]} {
      delete_net $net
      continue
    }
    lappend ::touched_nets $name
    set driver [driver_of $name]
    if {$driver ne ""} {
      remove_unloaded [get_cells -of_objects $driver]
    }
  }
}

# Tie every load of a constant net on its own tie cell, placed beside the load
# The resizer leaves constant nets alone, while sign-off times their slew. Antenna diodes on
# the net go with it.
set ties 0
proc tie_loads {name value} {
  set driver [driver_of $name]
  set port [expr {$value ? "HI" : "LO"}]
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    if {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      delete_instance $inst
      continue
    }
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(TIE_CELL)] \
      ${::eco_round}_tie_[incr ::ties]]
    set net [odb::dbNet_create $::block ${::eco_round}_tie_net_$::ties]
    set db_load [sta::sta_to_db_pin $load]
    $db_load disconnect
    $db_load connect $net
    [$tie findITerm $port] connect $net
    lassign [$db_load getAvgXY] found x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    puts "eco: tied [get_full_name $load] to $port of [$tie getName]"
  }
  remove_unloaded [get_cells -of_objects $driver]
}

# Whether a name matches any of the patterns
proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Next larger data cell of the same function, and for a clock buffer or inverter the data
# cell of the same drive
proc larger_cell {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
    return ""
  }
  if {[matches $::env(DATA_DONT_USE) $master]} {
    regsub {__clk(buf|inv)$} $base {__\1} base
    incr drive -1
  }
  set skipped [concat $::env(DONT_USE_CELLS) $::env(DATA_DONT_USE)]
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp {_(\d+)$} $name -> size] || $size <= $drive || [matches $skipped $name]} continue
    if {$best eq "" || $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# Point halfway along the routed wire from a net's driver to its load, or an empty string
# where the wire can't be followed
# The router writes each wire as straight pieces between points, and vias join pieces at one
# point, so the pieces form a graph on the points, in which the shortest path from the point
# nearest the driver to the point nearest the load is taken.
proc route_midpoint {name driver load} {
  set wire [[sta::sta_to_db_net [get_nets $name]] getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set points [dict create]
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if {$last ne "" && $last ne $point} {
        lappend pieces [list $last $point]
      }
      set last $point
    } elseif {$op != $odb::dbWireDecoder_TECH_VIA && $op != $odb::dbWireDecoder_VIA} {
      set last ""
    }
  }
  if {[llength $pieces] == 0} {
    return ""
  }

  # Split each piece at the points that lie on it, since a branch can end on a piece's middle
  set edges [dict create]
  foreach piece $pieces {
    lassign $piece a b
    set axis [expr {[lindex $a 0] == [lindex $b 0] ? 1 : 0}]
    set fixed [expr {1 - $axis}]
    set low [expr {min([lindex $a $axis], [lindex $b $axis])}]
    set high [expr {max([lindex $a $axis], [lindex $b $axis])}]
    set along {}
    foreach point [dict keys $points] {
      if {[lindex $point $fixed] == [lindex $a $fixed] && [lindex $point $axis] >= $low &&
          [lindex $point $axis] <= $high} {
        lappend along $point
      }
    }
    set along [lsort -integer -index $axis $along]
    for {set index 1} {$index < [llength $along]} {incr index} {
      set from [lindex $along $index-1]
      set to [lindex $along $index]
      set length [expr {abs([lindex $to $axis] - [lindex $from $axis])}]
      dict lappend edges $from [list $to $length]
      dict lappend edges $to [list $from $length]
    }
  }

  # Join points that a pin shape or an overlap of wires connects, within 2 um of each other
  set near [expr {2 * [$::block getDefUnits]}]
  set keys [dict keys $points]
  for {set i 0} {$i < [llength $keys]} {incr i} {
    set a [lindex $keys $i]
    for {set j [expr {$i + 1}]} {$j < [llength $keys]} {incr j} {
      set b [lindex $keys $j]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$length <= $near} {
        dict lappend edges $a [list $b $length]
        dict lappend edges $b [list $a $length]
      }
    }
  }

  # The points nearest to the two pins
  foreach end {driver load} pin [list $driver $load] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set best ""
    dict for {point links} $edges {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    set $end $best
  }

  # Shortest path from the driver's point
  set distance [dict create $driver 0]
  set previous [dict create]
  set open [list $driver]
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set point [lindex $open 0]
    set open [lrange $open 1 end]
    if {$point eq $load} break
    foreach link [dict get $edges $point] {
      lassign $link next length
      set total [expr {[dict get $distance $point] + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $total
        dict set previous $next $point
      }
    }
  }
  if {![dict exists $distance $load]} {
    return ""
  }

  # Walk back from the load to half the length
  set half [expr {[dict get $distance $load] / 2.0}]
  set point $load
  while {[dict get $distance $point] > $half} {
    set back [dict get $previous $point]
    if {[dict get $distance $back] <= $half} {
      set share [expr {($half - [dict get $distance $back]) / double([dict get $distance $point] - [dict get $distance $back])}]
      return [list [expr {[lindex $back 0] + $share * ([lindex $point 0] - [lindex $back 0])}] \
        [expr {[lindex $back 1] + $share * ([lindex $point 1] - [lindex $back 1])}]]
    }
    set point $back
  }
  return $point
}

# Split a net whose driver is at its largest: a repeater halfway along the routed wire to a
# single load or to loads that lie close together far from the driver, or a buffer for the
# farther half of other loads
# On run 010 two nets into the bottom face of a bottom-row SRAM ran 1150 um round the macro,
# 700 um of it on met1. Their repeaters, placed halfway on the straight line, fell inside the
# macro and were legalized above it, and the pins still missed the slew limit at ss. On run 015
# a net of three loads under a bottom-row SRAM, 630 um from its driver, had its farther half
# buffered beside the others three times, and its SRAM pin still came at 0.82 ns.
set splits 0
proc split_net {name} {
  set driver [driver_of $name]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  set loads {}
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [get_full_name $load] $load]
  }
  set loads [lsort -real -index 0 $loads]

  # Loads that lie close together far from the driver count as one
  lassign [lindex $loads 0] distance nearest_x nearest_y
  set span 0
  foreach load $loads {
    set span [expr {max($span, abs([lindex $load 1] - $nearest_x) + abs([lindex $load 2] - $nearest_y))}]
  }
  set cluster [expr {[llength $loads] == 1 || 3 * $span < $distance}]
  set middle [expr {$cluster ? [route_midpoint $name $driver [lindex $loads 0 4]] : ""}]
  if {$middle ne ""} {
    lassign $middle x y
    set far $loads
  } elseif {[llength $loads] == 1} {
    lassign [lindex $loads 0] distance x y
    set x [expr {($x + $x0) / 2}]
    set y [expr {($y + $y0) / 2}]
    set far $loads
  } else {
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  }
  set dbu [$::block getDefUnits]
  incr ::splits
  set net [expr {[llength $far] > 1 ? [list -net $name] : {}}]
  insert_buffer {*}$net -load_pins [lmap load $far {lindex $load 3}] \
    -buffer_cell $::env(ECO_BUFFER) -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_slew_$::splits -net_name eco_slew_net_$::splits
  puts "eco: buffered [llength $far] of [llength $loads] loads of $name"
}

# Take back the balance's delay cells ahead of leaves that the routed wires made late
# The tree's balance judged arrivals on the placement estimate, which does not see a tap wire
# that runs round a macro row. On run 010 it had put one or two delay cells ahead of each of
# the five latest clk_wr leaves, whose 30 sinks then came up to 0.35 ns after the rest of the
# domain at ss, and past the insertion limit. A leaf later than ECO_CLOCK_LATEST loses its
# delay cells, nearest first, as far as it needs and while it stays later than the earliest
# leaf of its clock. The arrivals are the slow corner's, which the session's latest arrival is.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Join the loads of a buffer's output to its input net, and delete it
proc bypass_cell {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $db_inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  set output_name [$output_net getName]
  delete_instance $inst
  delete_net [get_nets $output_name]
  lappend ::touched_nets [$input_net getName]
}

# Delete a leaf buffer left without sinks, with the diodes of its nets
# The cells ahead of it go in the sweep for cells that drive nothing.
proc remove_leaf {name} {
  set inst [$::block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      # The input net goes too only where the leaf was its last load
      set others 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal] &&
            [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          incr others
        }
      }
      if {$others == 0} {
        lappend nets [$iterm getNet]
      } else {
        lappend ::touched_nets [[$iterm getNet] getName]
      }
    }
  }
  set diodes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [[$iterm getInst] getName]
      }
    }
  }
  set names [lmap net $nets {$net getName}]
  foreach diode $diodes {
    delete_instance [get_cells $diode]
  }
  delete_instance [get_cells $name]
  foreach net_name $names {
    delete_net [get_nets $net_name]
  }
  puts "eco: removed $name and [llength $diodes] diodes of its nets"
}

# Move the sinks of a late leaf that has no delay cells to the nearest leaf of its clock that
# arrives in time, within ECO_LEAF_MERGE_SPAN um, where that leaf has room for them
# On run 014 one clk_wr leaf of four flip-flops, whose tap wire runs 1.7 mm round a macro,
# still came 0.09 ns after every other leaf once its delay cell was out, and a leaf in time
# stood 9 um away. Room counts the spread too: on run 032 a leaf that took 22 sinks spanned
# 391 um and gave 159 ps of clock slew at tt, over sign-off's 150 ps.
proc sinks_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc merge_leaf {leaf leaves means} {
  set sinks [dict get $leaves $leaf]
  lassign [[$::block findInst $leaf] getLocation] x y
  set best ""
  dict for {other pins} $leaves {
    if {$other eq $leaf || [dict get $means $other] > $::env(ECO_CLOCK_LATEST)} continue
    if {[llength $pins] + [llength $sinks] > $::env(CTS_LEAF_MAX_SINKS)} continue
    if {[sinks_span [concat $pins $sinks]] > $::env(CTS_LEAF_SPAN) * [$::block getDefUnits]} continue
    lassign [[$::block findInst $other] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance <= $::env(ECO_LEAF_MERGE_SPAN) * [$::block getDefUnits] &&
        ($best eq "" || $distance < $best_distance)} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return ""
  }
  foreach iterm [[$::block findInst $best] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach sink $sinks {
    set iterm [sta::sta_to_db_pin $sink]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::touched_nets [$net getName]
  remove_leaf $leaf
  return $best
}

set bypassed 0
set merged 0
foreach clock $::env(CTS_BALANCE_CLOCKS) {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match u_ctrl_* [get_full_name $pin]] ||
        [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set driver [driver_of [get_full_name [get_nets -of_objects $pin]]]
    if {$driver ne "" && ![$driver is_top_level_port]} {
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  set means [dict create]
  dict for {leaf pins} $leaves {
    dict set means $leaf [mean_arrival $pins]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  dict for {leaf mean} $means {
    if {$mean <= $::env(ECO_CLOCK_LATEST)} continue

    # The delay cells ahead of the leaf, nearest first, each with the delay that taking it
    # and the nearer ones out saves
    set input [lindex [get_pins -of_objects [get_cells $leaf] -filter "direction == input"] 0]
    set arrival [get_property $input arrival_max_rise]
    set chain {}
    set pin $input
    while {1} {
      set driver [driver_of [get_full_name [get_nets -of_objects $pin]]]
      if {$driver eq "" || [$driver is_top_level_port]} break
      set cell [get_cells -of_objects $driver]
      if {![string match leaf_delay* [get_full_name $cell]]} break
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      lappend chain [list $cell [expr {$arrival - [get_property $pin arrival_max_rise]}]]
    }
    set count 0
    foreach link $chain {
      set predicted [expr {$mean - [lindex $link 1]}]
      if {$predicted < $earliest} break
      incr count
      if {$predicted <= $::env(ECO_CLOCK_LATEST)} break
    }
    if {[llength $chain] == 0} {
      set target [merge_leaf $leaf $leaves $means]
      if {$target ne ""} {
        puts [format "eco: %s leaf %s at %.3f ns has no delay cells, its %d sinks moved to %s at %.3f ns" \
          $clock $leaf $mean [llength [dict get $leaves $leaf]] $target [dict get $means $target]]
        incr merged
        continue
      }
    }
    if {$count == 0} {
      puts [format "eco: %s leaf %s at %.3f ns keeps its %d delay cells" $clock $leaf $mean [llength $chain]]
      continue
    }
    puts [format "eco: %s leaf %s at %.3f ns, %d of %d delay cells taken out, %.3f ns expected" \
      $clock $leaf $mean $count [llength $chain] [expr {$mean - [lindex $chain $count-1 1]}]]
    foreach link [lrange $chain 0 $count-1] {
      bypass_cell [lindex $link 0]
      incr bypassed
    }
  }
}
puts "eco: $bypassed clock delay cells taken out, $merged late leaves merged"
if {$bypassed + $merged > 0} {
  read_parasitics
}

# Repeat the clock nets of one load that miss the slew target
# On run 010 the taps of the two bottom-row SRAMs' clk0 pins stood on the trunk over 1 mm away.
# The wire ended on the pin's small gate, so global routing hung about 160 antenna diodes on
# each of those nets, and their load took the pins' slew to 0.85 and 0.89 ns at ss. A clock
# buffer beside the pin ends the long wire on a gate 14 times larger and drives the pin over a
# short stub. A tap wire to a single leaf that runs round a macro gets its buffer halfway along
# the route. The net's diodes go, and the antenna stage places what the new wires need.
proc macro_pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gap [expr {round(($::env(FLOOR_MACRO_HALO) + $::env(ECO_MACRO_PIN_GAP)) * [$::block getDefUnits])}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

set target [expr {0.75 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set clock_loads {}
foreach name [slew_nets $target] {
  set driver [driver_of $name]
  if {$driver eq "" || [$driver is_top_level_port] || ![sta::is_clock $driver]} continue
  set loads {}
  set diodes {}
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [get_cells -of_objects $load]
    } else {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} {
    set point [macro_pin_point $load]
    set place "beside the pin"
  } else {
    set point [route_midpoint $name $driver $load]
    set place "halfway along the route"
    if {$point eq ""} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
      set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set place "halfway on the straight line"
    }
  }
  foreach diode $diodes {
    delete_instance $diode
  }
  lappend clock_loads $name [get_full_name $load] [llength $diodes] $point $place
}

# The resizer refuses to insert while the deletions wait for parasitics, so they are read again
if {[llength $clock_loads] > 0} {
  read_parasitics
}
set dbu [$block getDefUnits]
set clock_buffers 0
foreach {name pin diodes point place} $clock_loads {
  lassign $point x y
  incr clock_buffers
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(ECO_CLOCK_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
  lappend touched_nets $name
  puts "eco: buffered $pin $place, $diodes diodes of $name removed"
}
puts "eco: $clock_buffers clock nets of one load repeated"
if {$clock_buffers > 0} {
  read_parasitics
}

# Repair the slew of data nets on the extracted wires
# Constant nets are tied locally and data drivers take the next larger data cell. Clock nets
# are left alone, because a larger or second driver moves their sinks.
set_dont_use $::env(DATA_DONT_USE)
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
  set nets [slew_nets $target]
  puts "eco: slew round $round, [llength $nets] nets over [format %.3f $target] ns"
  set changes 0
  foreach name $nets {
    if {[get_nets -quiet $name] eq ""} continue
    set driver [driver_of $name]
    if {$driver eq "" || [$driver is_top_level_port]} {
      puts "eco: $name has no cell driver, left"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set value [tied_value $driver]
    if {$value ne ""} {
      tie_loads $name $value
      incr changes
      continue
    }
    if {[sta::is_clock $driver]} {
      puts "eco: clock net $name left to the tree"
      continue
    }
    set master [get_property $inst ref_name]
    set larger [larger_cell $master]
    if {$larger ne ""} {
      puts "eco: resized [get_full_name $inst] from $master to $larger"
      replace_cell $inst $larger
      lappend touched_nets $name
      incr changes
    }
  }
  if {!$changes} {
    break
  }
}

# Split the data nets whose drivers are at their largest
# Those edits go through the resizer, which refuses to start while other edits are waiting
# for parasitics, so the estimate and the extracted wires are read again first.
read_parasitics
foreach name [slew_nets $target] {
  set driver [driver_of $name]
  if {$driver eq "" || [$driver is_top_level_port] || [sta::is_clock $driver]} continue
  split_net $name
  lappend touched_nets $name
}
# Move the loads of SRAM outputs near their load limit to a buffer beside the pin
# The timer's own check passes these pins, while on run 014 sign-off counted 27.94 fF on an
# SRAM read data pin against its Liberty limit of 27.56 fF, most of it a detour of the wire.
# An SRAM output can't be sized, so its loads move to a buffer just outside the macro's halo.
set load_limit [expr {$::env(ECO_MACRO_LOAD_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set net [get_full_name [get_nets -of_objects $pin]]
    sta::redirect_string_begin
    report_net -digits 5 $net
    set text [sta::redirect_string_end]
    if {![regexp -line {^ Total capacitance: (?:\S+-)?(\S+)$} $text -> load]} {
      error "eco: no total capacitance for $net"
    }
    if {$load > $load_limit} {
      lappend macro_outputs $pin $net $load
    }
  }
}
set dbu [$block getDefUnits]
foreach {pin net load} $macro_outputs {
  lassign [macro_pin_point $pin] x y
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  insert_buffer -load_pins $loads -buffer_cell $::env(ECO_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_macro_load -net_name eco_macro_load_net
  lappend touched_nets $net
  puts [format "eco: %s drove %.4f pF, its %d loads moved to a buffer beside it" \
    [get_full_name $pin] $load [llength $loads]]
}
puts "eco: [expr {[llength $macro_outputs] / 3}] SRAM outputs over [format %.4f $load_limit] pF buffered"
report_eco func "after slew repair"

# Repair functional setup on the extracted wires, by sizing up only
# Global routing's estimate can pass an SRAM read path whose long repeater chain extraction
# then finds late: on run 019 the RW port of track 4 reached g_track[4].u_adapt/read_word[26]
# through 16 repeaters, 0.23 ns late at ss. New buffers would need wires that only the next
# round could judge, so the repair keeps to larger cells on the routed wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp
report_eco func "after setup repair"

# Repair functional hold
# Extraction left a few clk_wr to clk_cfg paths short of hold at ff that global route's
# estimate had passed.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_eco func "after hold repair"

# Read the shift constraints over the functional ones
# The functional SDC bounds the scan ports and drops their hold checks, and those exceptions
# outlast the new SDC, so they are removed. Shift timing then equals that of the shift SDC
# alone.
read_sdc constraints/wpc_shift.sdc
set_propagated_clock [all_clocks]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
report_eco shift before

# Repair shift hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Delay the endpoints that the repair left
set delays 0
set ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_full_name [$path pin]]
    if {[dict exists $ends $pin]} continue
    dict set ends $pin 1
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) \
      -buffer_name eco_hold_[incr delays] -net_name eco_hold_net_$delays
    puts "eco: delayed $pin, [format %.3f [sta::time_sta_ui [$path slack]]] ns at the $corner corner"
  }
}
report_eco shift "after hold repair"

# Delete the cells that drive nothing, with the diodes of their output nets
# A merged leaf leaves its tap and repeater cells on the trunk, and repair can leave a buffer
# whose loads it moved elsewhere.
set dangling {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] getName] eq $::env(TIE_CELL)} continue
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
  }
  if {$outputs && !$loads} {
    lappend dangling [$inst getName]
  }
}
foreach name $dangling {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set net_name [$net getName]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        delete_instance [get_cells [[$load getInst] getName]]
      }
    }
    delete_net [get_nets $net_name]
  }
  remove_unloaded [get_cells $name]
}
puts "eco: [llength $dangling] cells that drive nothing deleted"

# Legalize the new and resized cells around the others
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: legalizing [llength $changed] new and resized cells"
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Pad the moving cells only, because some fixed neighbours already sit closer than the padding
foreach inst $changed {
  set sites [expr {[[$inst getMaster] getName] eq $::env(TIE_CELL) ? 1 : $::env(PLACE_PAD)}]
  set_placement_padding -instances [get_cells [$inst getName]] -left $sites -right $sites
}
legalize
foreach inst $changed {
  set_placement_padding -instances [get_cells [$inst getName]] -left 0 -right 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Drop the wires of nets whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed $inst] < 0 && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file [file join $reports global_route_$eco_round.rpt]

# Route the changes
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc [file join $reports ${eco_round}_drc.rpt] \
  -verbose 1

# Save the routed changes for the antenna repair
# The repair runs in a session of its own, because in this one, after the edits above, it
# stopped with a segmentation fault while placing a diode.
write_db [file join $build eco_routed.odb]
puts "eco: wrote [file join $build eco_routed.odb]"
