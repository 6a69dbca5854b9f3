# Floorplan and scan targets of the placed wpc

# Read the placed design, by default the detailed placement
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb [file join $::env(BUILD_DIR) detail_place.odb]
}
puts "check: reading $odb"
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check: pass  $name: $detail"
  } else {
    puts "check: FAIL  $name: $detail"
    incr failures
  }
}

# Outline and notch from the specification's fractions
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set ratio [expr {$die_width / $die_height}]
verdict "aspect ratio" [expr {abs($ratio - $::env(FLOOR_ASPECT_RATIO)) <= 0.01 * $::env(FLOOR_ASPECT_RATIO)}] \
  [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
set notch_x0 [expr {round((1.0 - $::env(FLOOR_NOTCH_WIDTH)) * [$die dx])}]
set notch_y1 [expr {round($::env(FLOOR_NOTCH_HEIGHT) * [$die dy])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the notch's blockage and obstructions
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  verdict "notch blockage" 0 "no hard placement blockage in the south-east corner"
  set notch [list $notch_x0 [$die yMin] [$die xMax] $notch_y1]
} else {
  lassign $notch x0 y0 x1 y1
  verdict "notch size" [expr {abs($x0 - $notch_x0) < $site_width && abs($y1 - $notch_y1) < $row_height}] \
    [format "%.2f x %.2f um, %.1f%% of the width by %.1f%% of the height" \
      [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] \
      [expr {100.0 * ($x1 - $x0) / [$die dx]}] [expr {100.0 * ($y1 - $y0) / [$die dy]}]]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
proc in_notch {x0 y0 x1 y1} {
  global notch_x0 notch_y0 notch_x1 notch_y1
  return [expr {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0}]
}
foreach layer_name $::env(FLOOR_NOTCH_LAYERS) {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $notch_x0 \
        && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
      set covered 1
    }
  }
  verdict "notch obstruction $layer_name" $covered "routing blockage over the notch"
}

# Keep rows and cells out of the notch
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows_inside [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict "notch rows" [expr {$rows_inside == 0}] "$rows_inside rows reach into the notch"
set cells_inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  incr cells_inside [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict "notch cells" [expr {$cells_inside == 0}] "$cells_inside instances reach into the notch"

# Utilization of the core less the notch
# At placement the cells and repair buffers must leave room for the clock tree.
set standard_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY] / ($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set standard_area [expr {$standard_area + $area}]
  }
}
set free [expr {([$core dx] * [$core dy] - ([$core xMax] - $notch_x0) * ($notch_y1 - [$core yMin])) \
  / ($dbu * $dbu)}]
set utilization [expr {($standard_area + $macro_area) / $free}]
set target $::env(FLOOR_UTILIZATION)
verdict "utilization" [expr {$utilization <= $target && $utilization >= $target - 0.05}] \
  [format "%.1f%% of the core less the notch, target %.0f%% with tree and repair" \
    [expr {100 * $utilization}] [expr {100 * $target}]]

# Macros upright, inside the core, top edges on the macro grid
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [$inst getOrient]
  verdict "macro orientation [$inst getName]" [expr {$orient in {R0 MX MY R180}}] $orient
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] \
    && ![in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  set offset [expr {fmod([$box yMax] / $dbu, $::env(FLOOR_MACRO_PITCH_Y))}]
  verdict "macro place [$inst getName]" [expr {$inside && $offset >= 0.8 && $offset <= 1.5}] \
    [format "inside the core %s, top edge %.2f um above the %.1f um grid" \
      [expr {$inside ? "yes" : "no"}] $offset $::env(FLOOR_MACRO_PITCH_Y)]
}
set stack_x1 0
set lowest [lindex [lsort -integer -index 1 $macro_boxes] 0 1]
set mouths {}
foreach box $macro_boxes {
  set stack_x1 [expr {max($stack_x1, [lindex $box 2])}]
  if {[lindex $box 1] == $lowest} {
    lappend mouths $box
  }
}

# Pin sides and layers
# Each port's side follows its prefix, and signal pins use only the pin layers.
proc side_of {name} {
  switch -glob -- $name {
    fmt_* - clk_wr - rst_wr_n {return west}
    drv_* {return east}
    rb_* - clk_rww - rst_rww_n {return notch}
    s_axi_* - clk_cfg - rst_cfg_n {return north}
    scan_* - clk_scan {return south}
  }
  return unknown
}
set pin_layers [list $::env(FLOOR_PIN_LAYER_H) $::env(FLOOR_PIN_LAYER_V)]
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ni $pin_layers} {
    lappend wrong_layer $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch [side_of $name] {
    west {set ok [expr {[$box xMin] == [$die xMin]}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $notch_y1}]}
    notch {set ok [expr {[$box yMin] == $notch_y1 && $x > $notch_x0 && $x < $notch_x1}]}
    north {set ok [expr {[$box yMax] == [$die yMax] && $x > $stack_x1}]}
    south {
      set ok [expr {[$box yMin] == [$die yMin] && $x < $notch_x0}]
      foreach mouth $mouths {
        if {$x > [lindex $mouth 0] && $x < [lindex $mouth 2]} {
          set ok 0
        }
      }
    }
    default {set ok 0}
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their side [lrange $misplaced 0 9]"
verdict "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins off [join $pin_layers /] [lrange $wrong_layer 0 9]"

# Routing layers
# Signals and clocks end on the fourth metal, and the fifth carries only supply wires.
set top_layer [lindex [split $::env(PLACE_SIGNAL_LAYERS) -] end]
set top_clock_layer [lindex [split $::env(PLACE_CLOCK_LAYERS) -] end]
verdict "routing layers" [expr {$top_layer eq "met4" && $top_clock_layer eq "met4"}] \
  "signals $::env(PLACE_SIGNAL_LAYERS), clocks $::env(PLACE_CLOCK_LAYERS)"
set met5_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
        incr met5_signals
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getName] eq "met5"} {
      incr met5_signals
    }
  }
}
verdict "met5 signals" [expr {$met5_signals == 0}] "$met5_signals signal shapes on met5"

# Scan flip-flops
# Flip-flops of the clock controllers and reset synchronizers stay plain, all others are
# scan flip-flops with their enable on the scan enable port or a buffer of it.
set plain_wrong {}
set scan_wrong {}
set enable_wrong {}
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Follow the enable through the buffers that placement repair inserted
set enable_nets [list $enable]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_scan [string match *__sdf* $master]
  if {!$is_scan && ![string match *__df* $master]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern/* [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded && $is_scan} {
    lappend scan_wrong [$inst getName]
  } elseif {!$excluded && !$is_scan} {
    lappend plain_wrong [$inst getName]
  } elseif {$is_scan && [lsearch -exact $enable_nets [[$inst findITerm $::env(SCAN_ENABLE_PIN)] getNet]] < 0} {
    lappend enable_wrong [$inst getName]
  }
}
verdict "scan replacement" [expr {[llength $plain_wrong] == 0}] \
  "[llength $plain_wrong] plain flip-flops that belong on a chain [lrange $plain_wrong 0 4]"
verdict "scan exclusion" [expr {[llength $scan_wrong] == 0}] \
  "[llength $scan_wrong] controller or reset synchronizer flip-flops on a chain [lrange $scan_wrong 0 4]"
verdict "scan enable" [expr {[llength $enable_wrong] == 0}] \
  "[llength $enable_wrong] scan flip-flops off $::env(SCAN_ENABLE_PORT) [lrange $enable_wrong 0 4]"

if {$failures} {
  error "check: $failures targets missed"
}
puts "check: all floorplan and scan targets met"
