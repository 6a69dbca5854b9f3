# Clock trunks, taps and leaves

# Each clock leaves its test multiplexer on a trunk that runs along a channel, with inverters
# on the long stretches between its nodes. Taps hang on the trunk where their sinks lie, and each tap drives the leaf
# buffers of one region. The leaves drive compact groups of sinks. A path thus passes at most
# the trunk repeaters, one tap and one leaf, and never runs back towards its root.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Split a list of {x y item} by the median of its longer side until each part is small
proc bisect {points max_count max_span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && $width + $height <= $max_span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [bisect [lrange $sorted $half end] $max_count $max_span]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc make_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "clock_tree: could not create $name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Name a net after the cell that drives it, since a wire may not share an instance's name
proc make_net {name} {
  set net [odb::dbNet_create $::block "${name}_clock"]
  if {$net eq "NULL"} {
    error "clock_tree: could not create net $name"
  }
  $net setSigType CLOCK
  return $net
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no input"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no output"
}

# Centre of an instance's pin, or of the instance where the pin has no shape
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connect a macro clock pin to its tap, through a buffer beside the pin where the pin lies far
# from the tap
# Global routing keeps a clock net on the clock layers only while it drives no register or
# macro clock pin, so a long tap wire that ends on an SRAM pin is routed as a signal net. On
# run 017 the 14 SRAM clock nets took 3.4 mm of met2 and 0.8 mm of met1 guides that way. A
# buffer beside the pin leaves the long wire on the clock layers and drives the pin over a
# short stub, and it ends the wire on a gate 14 times larger than the pin's, which would
# otherwise draw about 160 antenna diodes.
proc macro_pin_connect {iterm tap_net tap_name tap_point} {
  lassign [iterm_point $iterm] x y
  lassign $tap_point tap_x tap_y
  if {abs($x - $tap_x) + abs($y - $tap_y) <= $::env(CTS_MACRO_PIN_SPAN) * $::dbu} {
    $iterm connect $tap_net
    return
  }

  # Stand outside the macro and its halo, across the edge nearest to the pin
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(($::env(FLOOR_MACRO_HALO) + $::env(CTS_MACRO_PIN_GAP)) * $::dbu)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  set name "${tap_name}_pin"
  set cell [make_cell $::env(CTS_MACRO_PIN_BUFFER) $name $x $y]
  [input_iterm $cell] connect $tap_net
  set net [make_net $name]
  [output_iterm $cell] connect $net
  $iterm connect $net
  incr ::pin_buffers
}
set pin_buffers 0

proc to_xy {u w} {
  return [expr {$::orientation eq "h" ? [list $u $w] : [list $w $u]}]
}

# Macro boxes with their halo, as {x_min y_min x_max y_max}
set macro_boxes {}
set macro_halo [expr {round($::env(FLOOR_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
      [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
  }
}

# Move a tap along its trunk until the straight wire across to its group passes no macro
# A tap stands on the trunk line at its group's position along it. Where a macro lies between
# the line and the group, the router takes the tap's wire round the macro: on run 028 a clk_rww
# tap below the third macro row drove 1.76 mm of wire to leaves 560 um away, 0.57 ns of slew
# at ss, which the placement estimate, and so the balance, took as a straight 0.7 mm. Beside
# the macro the wire runs straight up the channel, at the length that the estimate sees.
proc clear_of_macros {u w line} {
  set gap [expr {round($::env(CTS_MACRO_PIN_GAP) * $::dbu)}]
  set low [expr {min($w, $line)}]
  set high [expr {max($w, $line)}]
  for {set round 0} {$round <= [llength $::macro_boxes]} {incr round} {
    set crossed ""
    foreach box $::macro_boxes {
      lassign $box x_min y_min x_max y_max
      if {$::orientation eq "h"} {
        lassign [list $x_min $x_max $y_min $y_max] u_min u_max w_min w_max
      } else {
        lassign [list $y_min $y_max $x_min $x_max] u_min u_max w_min w_max
      }
      if {$u > $u_min && $u < $u_max && $high > $w_min && $low < $w_max} {
        set crossed [list $u_min $u_max]
        break
      }
    }
    if {$crossed eq ""} {
      return $u
    }
    lassign $crossed u_min u_max
    set u [expr {$u - $u_min <= $u_max - $u ? $u_min - $gap : $u_max + $gap}]
  }
  error "clock_tree: no place on the trunk line at $line clear of the macros"
}
set moved_taps 0

# The trunks whose taps keep clear of the macros (CTS_TAP_CLEAR_MACROS: net names)
set clear_nets [expr {[info exists ::env(CTS_TAP_CLEAR_MACROS)] ? $::env(CTS_TAP_CLEAR_MACROS) : {}}]
foreach net_name $clear_nets {
  if {[lsearch -exact $::env(CTS_TRUNK_LINES) $net_name] < 0} {
    error "clock_tree: CTS_TAP_CLEAR_MACROS names $net_name, which has no trunk line"
  }
}

set tap_span [expr {$::env(CTS_TAP_SPAN) * $dbu}]
set leaf_span [expr {$::env(CTS_LEAF_SPAN) * $dbu}]

# A trunk may have a segment of its own (CTS_TRUNK_SEGMENTS: net and length in um)
set segments [dict create]
if {[info exists ::env(CTS_TRUNK_SEGMENTS)]} {
  foreach {net_name length} $::env(CTS_TRUNK_SEGMENTS) {
    if {[lsearch -exact $::env(CTS_TRUNK_LINES) $net_name] < 0} {
      error "clock_tree: CTS_TRUNK_SEGMENTS names $net_name, which has no trunk line"
    }
    dict set segments $net_name [expr {$length * $dbu}]
  }
}

foreach {net_name orientation line} $::env(CTS_TRUNK_LINES) {
  set root_net [$block findNet $net_name]
  if {$root_net eq "NULL"} {
    error "clock_tree: no net $net_name"
  }
  set segment [expr {[dict exists $segments $net_name] ? [dict get $segments $net_name] \
    : $::env(CTS_TRUNK_SEGMENT) * $dbu}]
  set line [expr {round($line * $dbu)}]
  set clear_taps [expr {[lsearch -exact $clear_nets $net_name] >= 0}]

  # Collect the sinks and free them from the root net
  set driver ""
  set flops {}
  set macros {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[[$iterm getInst] isBlock]} {
      lappend macros $iterm
    } else {
      lappend flops [concat [iterm_point $iterm] $iterm]
    }
  }
  if {$driver eq "" || [llength $flops] == 0} {
    error "clock_tree: $net_name has no driver or no sinks"
  }
  foreach iterm [concat $macros [lmap flop $flops {lindex $flop 2}]] {
    $iterm disconnect
  }

  # Work along the trunk in (u, w): u runs along the trunk line and w across it
  lassign [[$driver getInst] getLocation] root_x root_y
  if {$orientation eq "h"} {
    set root_u $root_x
    set root_w $root_y
  } else {
    set root_u $root_y
    set root_w $root_x
  }
  set stem [expr {abs($line - $root_w)}]
  set stem_sign [expr {$line >= $root_w ? 1 : -1}]

  # Group the sinks into tap regions and place each tap on the trunk path nearest to them
  # Each macro clock pin gets a tap of its own with no leaf, which the balance delays like a
  # leaf. A tap for both pins of a macro drove wire round the macro to its far side, with
  # 0.79 ns of slew at ss.
  set groups [lmap group [bisect $flops $::env(CTS_TAP_MAX_SINKS) $tap_span] {list flops $group}]
  foreach iterm $macros {
    lappend groups [list macro [list [concat [iterm_point $iterm] $iterm]]]
  }
  set taps {}
  foreach entry $groups {
    lassign $entry kind group
    lassign [centroid $group] x y
    if {$orientation eq "h"} {
      set u $x
      set w $y
    } else {
      set u $y
      set w $x
    }

    # On an arm the tap sits at (u, line), on the stem at (root_u, w) within the stem
    set arm_distance [expr {abs($w - $line)}]
    set w_on_stem [expr {min(max($w, min($root_w, $line)), max($root_w, $line))}]
    set stem_distance [expr {abs($u - $root_u) + abs($w - $w_on_stem)}]
    if {$stem_distance < $arm_distance} {
      set arm [expr {$u >= $root_u ? 1 : -1}]
      set along [expr {abs($w_on_stem - $root_w)}]
      set point [to_xy $root_u $w_on_stem]
    } else {
      if {$kind eq "flops" && $clear_taps} {
        set clear [clear_of_macros $u $w $line]
        if {$clear != $u} {
          incr moved_taps
          set u $clear
        }
      }
      set arm [expr {$u >= $root_u ? 1 : -1}]
      set along [expr {$stem + abs($u - $root_u)}]
      set point [to_xy $u $line]
    }
    lappend taps [list $arm $along $point $kind $group]
  }

  # Lay each arm's repeaters at even steps, each driving the stretch up to the next
  set made 0
  set arms [lsort -unique [lmap tap $taps {lindex $tap 0}]]
  foreach arm $arms {
    set length 0
    foreach tap $taps {
      if {[lindex $tap 0] == $arm} {
        set length [expr {max($length, [lindex $tap 1])}]
      }
    }
    set count [expr {max(1, int(ceil(double($length) / $segment)))}]
    set step [expr {double($length) / $count}]

    # Each node has a local driver for the taps of its stretch and an express inverter for the
    # wire to the next node, so the taps of one stretch do not load the path to the ones beyond
    # it. The local driver is an inverter where the express chain has inverted the clock and
    # a buffer where it has not, so every stretch carries the clock in its own polarity.
    set trunk_inputs {}
    set input_net $root_net
    set inverted 0
    set side [expr {$arm > 0 ? "up" : "down"}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {$index * $step}]
      if {$along <= $stem} {
        set point [to_xy $root_u [expr {$root_w + $stem_sign * $along}]]
      } else {
        set point [to_xy [expr {$root_u + $arm * ($along - $stem)}] $line]
      }
      lappend trunk_inputs [list $input_net $inverted]
      lappend points $point
      if {$index < $count - 1} {
        set name "${net_name}_express_${side}_$index"
        set express [make_cell $::env(CTS_TRUNK_INVERTER) $name {*}$point]
        [input_iterm $express] connect $input_net
        set input_net [make_net $name]
        [output_iterm $express] connect $input_net
        set inverted [expr {!$inverted}]
        incr made
      }
    }

    # Give each run of taps along a stretch a local driver of its own at the stretch's node
    set stretches [dict create]
    foreach tap [lsort -real -index 1 $taps] {
      if {[lindex $tap 0] == $arm} {
        dict lappend stretches [expr {min($count - 1, int([lindex $tap 1] / $step))}] $tap
      }
    }
    set tap_index 0
    dict for {stretch stretch_taps} $stretches {
      lassign [lindex $trunk_inputs $stretch] input_net inverted
      set runs [expr {int(ceil(double([llength $stretch_taps]) / $::env(CTS_STRETCH_MAX_TAPS)))}]
      set size [expr {int(ceil(double([llength $stretch_taps]) / $runs))}]
      for {set run 0} {$run < $runs} {incr run} {
        set name "${net_name}_trunk_${side}_${stretch}_$run"
        set master [expr {$inverted ? $::env(CTS_TRUNK_INVERTER) : $::env(CTS_TRUNK_BUFFER)}]
        set driver_cell [make_cell $master $name {*}[lindex $points $stretch]]
        [input_iterm $driver_cell] connect $input_net
        set local_net [make_net $name]
        [output_iterm $driver_cell] connect $local_net
        incr made
        foreach tap [lrange $stretch_taps [expr {$run * $size}] [expr {($run + 1) * $size - 1}]] {
          lassign $tap tap_arm along point kind group
          set name "${net_name}_tap_${side}_$tap_index"
          incr tap_index
          set tap_cell [make_cell $::env(CTS_TAP_BUFFER) $name {*}$point]
          [input_iterm $tap_cell] connect $local_net
          set tap_net [make_net $name]
          [output_iterm $tap_cell] connect $tap_net
          incr made

          if {$kind eq "macro"} {
            foreach pin $group {
              macro_pin_connect [lindex $pin 2] $tap_net $name $point
            }
            continue
          }

          # Give each compact group of sinks its own leaf buffer in its middle
          set leaf_index 0
          foreach leaf [bisect $group $::env(CTS_LEAF_MAX_SINKS) $leaf_span] {
            set leaf_name "${name}_leaf_$leaf_index"
            incr leaf_index
            set leaf_cell [make_cell $::env(CTS_LEAF_BUFFER) $leaf_name {*}[centroid $leaf]]
            [input_iterm $leaf_cell] connect $tap_net
            set leaf_net [make_net $leaf_name]
            [output_iterm $leaf_cell] connect $leaf_net
            foreach sink $leaf {
              [lindex $sink 2] connect $leaf_net
            }
            incr made
          }
        }
      }
    }
  }

  puts [format "clock_tree: %s, %d flip-flops and %d macro pins under %d cells on %d arms" \
    $net_name [llength $flops] [llength $macros] $made [llength $arms]]
}
puts "clock_tree: $pin_buffers macro clock pins buffered beside the pin"
puts "clock_tree: $moved_taps taps moved along their trunk clear of the macros"
