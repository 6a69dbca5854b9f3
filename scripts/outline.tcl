# Routed area and the outline it gives

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wpc"}]
set odb_file [expr {[info exists ::env(OUTLINE_ODB)] ? $::env(OUTLINE_ODB) : [file join $build final.odb]}]
set report [expr {[info exists ::env(OUTLINE_REPORT)] ? $::env(OUTLINE_REPORT) : [file join $build reports outline.txt]}]
file mkdir [file dirname $report]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the areas by kind
# Filler cells hold no logic and are left out, as in the utilization of the floorplan.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$name eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {[lsearch -exact $::env(ROUTE_FILL_CELLS) $name] >= 0 || [$master getType] eq "CORE_SPACER"} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $taps == 0 || $macros == 0} {
  error "outline: $cells cells, $taps taps and $macros macros found in $odb_file"
}

# Measure the present outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set margin $::env(FLOOR_CORE_MARGIN)
set notch_width $::env(FLOOR_NOTCH_WIDTH)
set notch_height $::env(FLOOR_NOTCH_HEIGHT)
proc free_area {width height margin notch_width notch_height} {
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set notch [expr {($notch_width * $width - $margin) * ($notch_height * $height - $margin)}]
  return [expr {$core - $notch}]
}
set free [free_area $width $height $margin $notch_width $notch_height]
set total [expr {$cell_area + $tap_area + $macro_area}]

# Size the outline that the utilization gives
# Taps grow with the core, so they are counted as a share of it, as in the floorplan.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / (2.0 * $::env(FLOOR_TAP_DISTANCE))}]
set utilization $::env(FLOOR_UTILIZATION)
set ratio $::env(FLOOR_ASPECT_RATIO)
set needed [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set trial [expr {($low + $high) / 2.0}]
  if {[free_area [expr {$ratio * $trial}] $trial $margin $notch_width $notch_height] < $needed} {
    set low $trial
  } else {
    set high $trial
  }
}
set new_height $high
set new_width [expr {$ratio * $new_height}]

# Write the report
set lines {}
lappend lines [format "outline: database %s" $odb_file]
lappend lines [format "outline: standard cells %d, %.0f um2 (fillers left out)" $cells $cell_area]
lappend lines [format "outline: taps %d, %.0f um2" $taps $tap_area]
lappend lines [format "outline: macros %d, %.0f um2" $macros $macro_area]
lappend lines [format "outline: total %.0f um2" $total]
lappend lines [format "outline: die %.2f x %.2f um, core less notch %.0f um2, utilization %.1f%%" \
  $width $height $free [expr {100.0 * $total / $free}]]
lappend lines [format "outline: at %.0f%% utilization the core less notch is %.0f um2" \
  [expr {100.0 * $utilization}] $needed]
lappend lines [format "outline: die %.2f x %.2f um (%.3f:1), notch %.2f x %.2f um" \
  $new_width $new_height $ratio [expr {$notch_width * $new_width}] \
  [expr {$notch_height * $new_height}]]
set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
