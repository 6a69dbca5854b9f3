# Floorplan of wpc

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set tracks $::env(TRACKS)

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
source flow/libraries.tcl
read_verilog [file join $build synth.v]
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(FLOOR_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Measure cells and macros
# A flip-flop that the scan stage will replace is counted at the size of its scan twin.
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_area [expr {$scan_area + $area}]
  set name [$master getName]
  set twin [$db findMaster [string map {__df __sdf} $name]]
  if {![string match *__df* $name] || $twin eq "NULL"} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern/* [$inst getName]]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
if {[llength $macros] != $tracks} {
  error "floorplan: found [llength $macros] macros for $tracks tracks"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {$tracks * $macro_width * $macro_height}]
puts [format "floorplan: cells %.0f um2, %.0f um2 after scan, macros %.0f um2" \
  $cell_area $scan_area $macro_area]

# Size the core less the notch
# Taps take one site in every two tap distances of row. The clock tree and repair are
# allowed for by the growth on the scan-inserted cell area.
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / (2.0 * $::env(FLOOR_TAP_DISTANCE))}]
set utilization $::env(FLOOR_UTILIZATION)
set planned_cells [expr {(1.0 + $::env(FLOOR_GROWTH)) * $scan_area}]
set needed [expr {($planned_cells + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set ratio $::env(FLOOR_ASPECT_RATIO)
set notch_width $::env(FLOOR_NOTCH_WIDTH)
set notch_height $::env(FLOOR_NOTCH_HEIGHT)
set margin $::env(FLOOR_CORE_MARGIN)

# Find the die height by bisection
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2.0}]
  set width [expr {$ratio * $height}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set notch [expr {($notch_width * $width - $margin) * ($notch_height * $height - $margin)}]
  if {$core - $notch < $needed} {
    set low $height
  } else {
    set high $height
  }
}
set die_height $high
puts [format "floorplan: core less notch of %.0f um2 needed, die height %.1f um" \
  $needed $die_height]

# Arrange the macros
# Two columns of three rows hold up to six macros, of four rows up to eight, bottom up and
# the left column first. Rows alternate R0 and MX, so read faces share one channel and
# read-write faces the next, and the right column is mirrored in Y so that both columns'
# read controls face the centre channel. Seven, nine and ten tracks put the rest in a third
# column, top rows first and above the notch, whose read-write controls share the east
# channel with the right column's. FLOOR_MACRO_ROWS, where set above 0, gives the row count
# instead, so that eight tracks can also stand as two columns of three and a third column of two.
proc macro_slots {tracks} {
  set rows [expr {$tracks <= 7 ? 3 : 4}]
  if {[info exists ::env(FLOOR_MACRO_ROWS)] && $::env(FLOOR_MACRO_ROWS) > 0} {
    set rows $::env(FLOOR_MACRO_ROWS)
  }
  set slots {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend slots [list 0 $row]
  }
  for {set row 0} {$row < min($rows, $tracks - $rows)} {incr row} {
    lappend slots [list 1 $row]
  }
  for {set extra 0} {$extra < $tracks - 2 * $rows} {incr extra} {
    lappend slots [list 2 [expr {$rows - 1 - $extra}]]
  }
  return [list $rows $slots]
}

# Lay out the stack in a die of the given height
# Spare height widens the channels in proportion. Returns the die, core, notch and macro
# boxes in database units, or the reason why the stack does not fit.
proc stack_layout {die_height} {
  global dbu site_width row_height macro_width macro_height tracks
  set ratio $::env(FLOOR_ASPECT_RATIO)
  set margin $::env(FLOOR_CORE_MARGIN)

  # Snap the core to whole rows and sites
  set margin_x [expr {$site_width * ceil($margin / $site_width)}]
  set margin_y [expr {$row_height * ceil($margin / $row_height)}]
  set row_count [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
  set core_height [expr {$row_count * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set site_count [expr {int(round(($ratio * $die_height - 2 * $margin_x) / $site_width))}]
  set core_width [expr {$site_count * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set core_x0 $margin_x
  set core_y0 $margin_y
  set core_x1 [expr {$margin_x + $core_width}]
  set core_y1 [expr {$margin_y + $core_height}]

  # Snap the notch to the site grid and a row boundary
  set notch_x0 [expr {$core_x0 + $site_width \
    * round(((1.0 - $::env(FLOOR_NOTCH_WIDTH)) * $die_width - $core_x0) / $site_width)}]
  set notch_y1 [expr {$core_y0 + $row_height \
    * round(($::env(FLOOR_NOTCH_HEIGHT) * $die_height - $core_y0) / $row_height)}]

  # Channels beside each row: read faces after an even row, read-write after an odd one
  lassign [macro_slots $tracks] rows slots
  set planned [expr {2 * $::env(FLOOR_CHANNEL_MARGIN)}]
  for {set row 0} {$row < $rows - 1} {incr row} {
    if {$row % 2 == 0} {
      set planned [expr {$planned + $::env(FLOOR_CHANNEL_READ)}]
    } else {
      set planned [expr {$planned + $::env(FLOOR_CHANNEL_RW)}]
    }
  }
  set scale [expr {($core_height - $rows * $macro_height) / $planned}]
  if {$scale < 1.0} {
    return [list fits 0 reason [format "channels at %.0f%% of plan" [expr {100 * $scale}]]]
  }

  # Rows from the south, top edges on the macro grid
  set pitch [expr {round($::env(FLOOR_MACRO_PITCH_Y) * $dbu)}]
  set offset [expr {round($::env(FLOOR_MACRO_TOP_OFFSET) * $dbu)}]
  set height [expr {round($macro_height * $dbu)}]
  set y [expr {$core_y0 + $scale * $::env(FLOOR_CHANNEL_MARGIN)}]
  set row_y {}
  for {set row 0} {$row < $rows} {incr row} {
    set top [expr {round(($y + $macro_height) * $dbu)}]
    set step [expr {round(double($top - $offset) / $pitch)}]
    if {$step * $pitch + $offset > round($core_y1 * $dbu)} {
      incr step -1
    }
    lappend row_y [expr {$step * $pitch + $offset - $height}]
    if {$row % 2 == 0} {
      set channel $::env(FLOOR_CHANNEL_READ)
    } else {
      set channel $::env(FLOOR_CHANNEL_RW)
    }
    set y [expr {$y + $macro_height + $scale * $channel}]
  }

  # Columns from the west, on the site grid
  set column_x {}
  set x [expr {$core_x0 + $::env(FLOOR_CHANNEL_WEST)}]
  lappend column_x $x
  set x [expr {$x + $macro_width + $::env(FLOOR_CHANNEL_CENTRE)}]
  lappend column_x $x
  set stack_x1 [expr {$x + $macro_width + $::env(FLOOR_CHANNEL_EAST)}]
  lappend column_x [expr {$x + $macro_width + $::env(FLOOR_CHANNEL_RW)}]
  set column_dbu {}
  foreach x $column_x {
    lappend column_dbu [expr {round(($core_x0 + $site_width \
      * round(($x - $core_x0) / $site_width)) * $dbu)}]
  }

  # Check the room beside the notch and east of a third column
  if {$stack_x1 + $::env(FLOOR_NOTCH_SIDE_MIN) > $notch_x0} {
    return [list fits 0 reason [format "stack ends %.0f um from the notch" \
      [expr {$notch_x0 - $stack_x1}]]]
  }
  set boxes {}
  foreach slot $slots {
    lassign $slot column row
    set x [lindex $column_dbu $column]
    set y [lindex $row_y $row]
    if {$column == 1} {
      set orient [expr {$row % 2 == 0 ? "MY" : "R180"}]
    } else {
      set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    }
    if {$column == 2} {
      # The third column stacks down with read-write channels of the plan's width, so that it
      # stays in the band above the notch, from the top row or, with FLOOR_THIRD_COLUMN_TOP
      # set to core, from the core's top less the plan's margin
      set below [expr {$rows - 1 - $row}]
      set top_y [lindex $row_y end]
      if {[info exists ::env(FLOOR_THIRD_COLUMN_TOP)] && $::env(FLOOR_THIRD_COLUMN_TOP) eq "core"} {
        set top_y [expr {round(($core_y1 - $::env(FLOOR_CHANNEL_MARGIN)) * $dbu) - $height}]
      }
      set y [expr {$top_y - $below * round(($macro_height + $::env(FLOOR_CHANNEL_RW)) * $dbu)}]
      set y [expr {$offset + $pitch * floor(double($y + $height - $offset) / $pitch) - $height}]
      set clearance [expr {$y / double($dbu) - $notch_y1}]
      if {$clearance < $::env(FLOOR_CHANNEL_RW)} {
        return [list fits 0 reason [format "third column %.0f um above the notch" $clearance]]
      }
      set room [expr {$core_x1 - $x / double($dbu) - $macro_width}]
      if {$room < $::env(FLOOR_EAST_SIDE_MIN)} {
        return [list fits 0 reason [format "third column %.0f um from the east edge" $room]]
      }
    }
    lappend boxes [list $x $y $orient]
  }
  return [list fits 1 scale $scale \
    die [list 0 0 $die_width $die_height] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    notch [list $notch_x0 0 $die_width $notch_y1] \
    stack_x1 $stack_x1 rows $row_y columns $column_dbu macros $boxes]
}

# Grow the die until the stack fits
while {1} {
  set layout [stack_layout $die_height]
  if {[dict get $layout fits]} {
    break
  }
  puts "floorplan: at die height [format %.1f $die_height] um, [dict get $layout reason]"
  set die_height [expr {1.01 * $die_height}]
}
lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $layout notch] notch_x0 notch_y0 notch_x1 notch_y1
puts [format "floorplan: die %.2f x %.2f um (ratio %.3f), notch %.2f x %.2f um, channels at %.0f%% of plan" \
  $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] [expr {$notch_x1 - $notch_x0}] $notch_y1 \
  [expr {100 * [dict get $layout scale]}]]

# Outline and rows
initialize_floorplan -site $::env(FLOOR_SITE) \
  -die_area [dict get $layout die] -core_area [dict get $layout core]
source $::env(TRACKS_TCL)

# Shorten the rows that reach into the notch
set notch_left [expr {round($notch_x0 * $dbu)}]
set notch_top [expr {round($notch_y1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_top || [$box xMax] <= $notch_left} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {($notch_left - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $count $spacing
}

# Place the macros by track
proc track_of {inst} {
  regexp {g_track\\?\[(\d+)} [$inst getName] match track
  return $track
}
set macros [lsort -command {apply {{a b} {expr {[track_of $a] - [track_of $b]}}}} $macros]
foreach inst $macros box [dict get $layout macros] {
  lassign $box x y orient
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
  set bounds [$inst getBBox]
  puts [format "floorplan: track %d macro %s at (%.2f, %.2f) to (%.2f, %.2f)" \
    [track_of $inst] $orient [expr {[$bounds xMin] / double($dbu)}] \
    [expr {[$bounds yMin] / double($dbu)}] [expr {[$bounds xMax] / double($dbu)}] \
    [expr {[$bounds yMax] / double($dbu)}]]
}

# Remove rows under the macros and their halos, and rows too short for a tap
set halo $::env(FLOOR_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(FLOOR_ROW_MIN_WIDTH)

# Taps
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(FLOOR_TAP_DISTANCE) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(FLOOR_ROW_MIN_WIDTH)

# Keep the notch free of cells and wires
# The power grid stage adds the met1 obstruction after the rails, because the grid
# generator would otherwise cut the rail on the notch's north face.
set notch_box [list $notch_left 0 [expr {round($notch_x1 * $dbu)}] $notch_top]
odb::dbBlockage_create $block {*}$notch_box
foreach layer_name $::env(FLOOR_NOTCH_LAYERS) {
  if {$layer_name ne "met1"} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$notch_box
  }
}

# Limit the cell density where channels meet
# Placement otherwise floods the crossings of the centre channel with the row channels and
# the east mouths of the row channels, and routes then overflow onto the macros. The
# blockages are soft, so legalization and later buffers may still use the sites.
set row_y [dict get $layout rows]
lassign [dict get $layout columns] left_x right_x
set width_dbu [expr {round($macro_width * $dbu)}]
set height_dbu [expr {round($macro_height * $dbu)}]
set east_dbu [expr {round([dict get $layout stack_x1] * $dbu)}]
for {set row 0} {$row < [llength $row_y] - 1} {incr row} {
  set y0 [expr {[lindex $row_y $row] + $height_dbu}]
  set y1 [lindex $row_y [expr {$row + 1}]]
  foreach {x0 x1} [list [expr {$left_x + $width_dbu}] $right_x \
      [expr {$right_x + $width_dbu}] $east_dbu] {
    set crossing [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $crossing setSoft
    $crossing setMaxDensity $::env(FLOOR_CROSSING_DENSITY)
  }
}

# Pins
source flow/pins.tcl

# Report the utilization over the core less the notch
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set standard_area [expr {$standard_area \
      + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
  - ($core_x1 - $notch_x0) * ($notch_y1 - $core_y0)}]
set measured [expr {($standard_area + $macro_area) / $free}]
set planned [expr {($standard_area - $cell_area + $planned_cells + $macro_area) / $free}]
puts [format "floorplan: utilization %.1f%% now, %.1f%% with scan, tree and repair" \
  [expr {100 * $measured}] [expr {100 * $planned}]]

write_db [file join $build floorplan.odb]
puts "floorplan: wrote [file join $build floorplan.odb]"

# Check macros and taps
# The check needs every instance placed, so the unplaced cells are left out of this session.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
check_placement -verbose
puts "floorplan: macros and taps are legal"
