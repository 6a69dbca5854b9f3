# Worst setup and hold paths of each mode

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wpc"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "wpc"}]
if {[info exists ::env(WORST_REPORT)]} {
  set report $::env(WORST_REPORT)
} else {
  set report [file join $build reports worst_paths.txt]
}
if {![info exists ::env(WORST_ODB)]} {
  set ::env(WORST_ODB) [file join $build final.odb]
}
if {![info exists ::env(WORST_SPEF)]} {
  set ::env(WORST_SPEF) [file join $build handoff ${design}_{corner}.spef]
}
file mkdir [file dirname $report]

# Run each mode and corner in a session of its own, as sign-off does, because the SDC picks
# the reference pins of its port budgets for the corners that the session holds.
if {![info exists ::env(WORST_MODE)]} {
  set checks {
    func    setup ss_100C_1v60
    func    hold  ff_n40C_1v95
    shift   setup ss_100C_1v60
    shift   hold  ff_n40C_1v95
    capture setup ss_100C_1v60
    capture hold  ff_n40C_1v95
    func    read  ss_100C_1v60
  }

  # Check the inputs before any session starts
  set missing {}
  foreach {mode side corner} $checks {
    foreach file [list $::env(WORST_ODB) [string map [list "{corner}" $corner] $::env(WORST_SPEF)] \
        constraints/${design}_$mode.sdc] {
      if {![file readable $file] && $file ni $missing} {
        lappend missing $file
      }
    }
  }
  if {[llength $missing] > 0} {
    set verdict "worst_paths: FAIL, missing [join $missing {, }]"
    set channel [open $report w]
    puts $channel $verdict
    close $channel
    puts $verdict
    exit 1
  }

  set failures {}
  set rows {}
  set excerpts {}
  foreach {mode side corner} $checks {
    set part "[file rootname $report]_${mode}_$side[file extension $report]"
    file delete $part
    set ::env(WORST_MODE) $mode
    set ::env(WORST_SIDE) $side
    set ::env(WORST_CORNER) $corner
    set ::env(WORST_REPORT) $part
    puts "worst_paths: starting $mode $side at $corner"
    set start [clock seconds]
    set status [catch {
      exec openroad -no_init -no_splash -exit -threads [sta::thread_count] [info script] >@ stdout 2>@ stderr
    }]
    puts "worst_paths: $mode $side took [expr {[clock seconds] - $start}] s"

    # Take the session's result from its own part
    set text ""
    if {[file exists $part]} {
      set channel [open $part]
      set text [read -nonewline $channel]
      close $channel
    }
    if {$status == 0 && [regexp -line {^row (.*)$} $text -> row]} {
      lappend rows $row
      regsub -line -all {^row .*\n} $text "" text
      append excerpts $text "\n\n"
      continue
    }
    set reason "session ended without a path"
    regexp -line {^worst_paths \([^)]*\): FAIL, (.*)$} $text -> reason
    lappend failures "$mode $side: $reason"
  }

  # Combine the sessions
  set channel [open $report w]
  puts $channel "Worst paths of $::env(WORST_ODB)"
  puts $channel "Parasitics from [string map [list "{corner}" CORNER] $::env(WORST_SPEF)], SRAM from its typical view."
  puts $channel ""
  puts $channel [format "%-8s %-6s %-13s %9s  %s" Mode Check Corner "Slack ns" "Path end"]
  foreach row $rows {
    puts $channel $row
  }
  puts $channel ""
  puts -nonewline $channel $excerpts
  if {[llength $failures] == 0} {
    set verdict "worst_paths: [llength $rows] paths reported"
  } else {
    set verdict "worst_paths: FAIL, [join $failures {; }]"
  }
  puts $channel $verdict
  close $channel
  puts "worst_paths: wrote $report"
  puts $verdict
  exit [expr {[llength $failures] > 0}]
}

set mode $::env(WORST_MODE)
set side $::env(WORST_SIDE)
set corner $::env(WORST_CORNER)
set prefix "worst_paths ($mode $side):"

proc stop {reason} {
  global prefix report
  set verdict "$prefix FAIL, $reason"
  set channel [open $report w]
  puts $channel $verdict
  close $channel
  puts $verdict
  exit 1
}

# Inputs
set odb $::env(WORST_ODB)
set spef [string map [list "{corner}" $corner] $::env(WORST_SPEF)]
set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
set sram_lib [file join $build views sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set sdc constraints/${design}_$mode.sdc
foreach file [list $odb $spef $cell_lib $sram_lib $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# Design, libraries and parasitics
puts "$prefix reading $odb"
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  stop "$odb holds no block"
}
read_liberty $cell_lib
read_liberty $sram_lib
puts "$prefix reading $spef"
if {[catch {read_spef $spef} message]} {
  stop "cannot read $spef: $message"
}

# Constraints of the mode
set ::clock_tree_built 1
puts "$prefix reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Note the drivers that the SPEF left without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set bare {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string match " *" $line]} {
    lappend bare [string map {"\\" ""} [string trim $line]]
  }
}

# Find the worst path end over every path group
# The read check takes the worst setup path from the SRAM read data pins, whose data leaves
# on the falling edge.
set delay [expr {$side eq "hold" ? "min" : "max"}]
set check [expr {$side eq "read" ? "setup" : $side}]
set from {}
if {$side eq "read"} {
  set douts [get_pins -quiet -hierarchical */u_macro/dout*]
  if {[llength $douts] == 0} {
    stop "no SRAM read data pins"
  }
  set from [list -from $douts]
}
set ends [find_timing_paths {*}$from -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $ends] == 0} {
  stop "no constrained $delay path in $sdc"
}
set end [lindex $ends 0]
puts "$prefix worst of [llength $ends] path groups"

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9 + 0.0}]
}

# Print a time in ns without a negative zero
proc shown {time} {
  if {abs($time) < 0.0005} {
    return 0.000
  }
  return [format %.3f $time]
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

proc describe {pin} {
  if {[$pin is_top_level_port]} {
    return "[get_full_name $pin] ([sta::pin_direction $pin] port)"
  }
  return "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
}

# Take what the excerpt needs from the path end
# Do it before any arrival is asked of a pin, because that query frees the path ends.
if {[$end is_path_delay]} {
  set kind "[expr {$delay eq "max" ? "set_max_delay" : "set_min_delay"}] bound"
} elseif {[$end is_output_delay]} {
  set kind "output $check"
} elseif {[$end is_gated_clock]} {
  set kind "clock gating $check"
} else {
  set kind [$end check_role]
}
set slack [ns [$end slack]]
set required [ns [$end data_required_time]]
set margin [ns [$end margin]]
set margin_name [expr {[$end is_output_delay] ? "output delay" : "$check time"}]
set data_arrival [ns [$end data_arrival_time]]
set end_pin [$end pin]
set path [$end path]
set tag [$path tag]
set pins [$path pins]
set start [get_property $end startpoint]
set launch_clock [clock_name [get_property $end startpoint_clock]]
set points [lmap point [get_property $end points] {
  list [get_property $point pin] [get_property $point arrival]
}]
set capture_clock [clock_name [$end target_clk]]
if {$capture_clock ne "none"} {
  set capture_edge [expr {[[$end target_clk_edge] transition] eq "v" ? "fall" : "rise"}]
  set capture_insertion [ns [$end target_clk_delay]]
  set target [$end target_clk_path]
  set capture_pin [expr {$target eq "NULL" ? "" : [$target pin]}]
}

# Launch clock and its insertion at the launching clock pin
# Arrivals along the path count from the clock's first edge, so the offset takes them to the
# launching edge of this path end.
set offset [expr {$data_arrival - [lindex $points end 1]}]
set launch $launch_clock
if {$launch_clock eq "none" && [$start is_top_level_port]} {
  set launch "none, unclocked input port"
}
set clock_pin ""
if {$launch_clock ne "none"} {
  set edge [expr {[lindex $tag 4] eq "v" ? "fall" : "rise"}]
  set first_edge [ns [[sta::find_clock $launch_clock] time $edge]]
  set edge_time [expr {$first_edge + $offset}]
  append launch " $edge at [shown $edge_time] ns"
  set after [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  if {$after ne "" && ![$start is_top_level_port] && [$after instance] eq [$start instance]} {
    set clock_pin $after
    set insertion [expr {[get_property $clock_pin arrival_${delay}_$edge] - $first_edge}]
    append launch ", insertion [shown $insertion] ns at [get_full_name $clock_pin]"
  }
}

# Capture clock and its insertion
set capture $capture_clock
if {$capture_clock ne "none"} {
  append capture " $capture_edge, insertion $capture_insertion ns"
  if {$capture_pin ne ""} {
    append capture " at [get_full_name $capture_pin]"
  }
}

# Stages of the data path
# Each stage is one cell, with its delay from input to output and the delay of the net from
# its output to the next cell. The first stage is the launching register's clock to output, or
# the external delay of an input port.
set stages {}
foreach point $points {
  lassign $point pin arrival
  set arrival [expr {$arrival + $offset}]
  if {[llength $stages] == 0} {
    if {$clock_pin ne ""} {
      set cell_delay [expr {$arrival - $edge_time - $insertion}]
    } elseif {$launch_clock ne "none"} {
      set cell_delay [expr {$arrival - $edge_time}]
    } else {
      set cell_delay $arrival
    }
    lappend stages [list $pin $cell_delay 0.0 $arrival]
  } elseif {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
    lappend stages [list $pin [expr {$arrival - $previous}] 0.0 $arrival]
  } else {
    lset stages end 2 [expr {[lindex $stages end 2] + $arrival - $previous}]
    lset stages end 3 $arrival
  }
  if {![$pin is_top_level_port] && [get_full_name $pin] in $bare} {
    stop "the driver [get_full_name $pin] on the worst path has no parasitics in $spef"
  }
  set previous $arrival
}

# Merge each run of buffers and inverters into one line
proc repeater {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_cells [get_full_name [$pin instance]]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
set lines {}
foreach stage $stages {
  lassign $stage pin cell_delay net_delay arrival
  set type [expr {[llength $lines] > 0 && [repeater $pin] ? "repeater" : "cell"}]
  set instance [expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [$pin instance]]}]
  if {$type eq "repeater" && [lindex $lines end 0] eq "repeater"} {
    lassign [lindex $lines end] - count first total_cell total_net
    lset lines end [list repeater [incr count] $first [expr {$total_cell + $cell_delay}] \
      [expr {$total_net + $net_delay}] $arrival $instance]
  } else {
    lappend lines [list $type 1 $pin $cell_delay $net_delay $arrival $instance]
  }
}

# Fold the smallest inner stage into its neighbour until a dozen lines remain
while {[llength $lines] > 11} {
  set smallest 1
  set least inf
  for {set index 1} {$index < [llength $lines] - 1} {incr index} {
    set total [expr {[lindex $lines $index 3] + [lindex $lines $index 4]}]
    if {$total < $least} {
      set least $total
      set smallest $index
    }
  }
  set join [expr {$smallest > 1 ? $smallest - 1 : $smallest}]
  lassign [lindex $lines $join] - count pin cell_delay net_delay
  lassign [lindex $lines [expr {$join + 1}]] - more - more_cell more_net arrival instance
  set folded [list fold [expr {$count + $more}] $pin [expr {$cell_delay + $more_cell}] \
    [expr {$net_delay + $more_net}] $arrival $instance]
  set lines [lreplace $lines $join [expr {$join + 1}] $folded]
}

# Excerpt
set text {}
lappend text "$mode, worst $side path at $corner: slack $slack ns ($kind)"
lappend text "  Startpoint  [describe $start]"
lappend text "  Endpoint    [describe $end_pin]"
lappend text "  Launch      $launch"
lappend text "  Capture     $capture"
lappend text "  Arrival $data_arrival ns, required $required ns, $margin_name $margin ns"
lappend text [format "  %7s %7s %8s  %s" "Cell ns" "Net ns" "Time ns" Stage]
foreach line $lines {
  lassign $line type count pin cell_delay net_delay arrival last
  switch $type {
    cell {
      set label [describe $pin]
    }
    repeater {
      set label [expr {$count == 1 ? [describe $pin] : "$count buffers and inverters, [get_full_name [$pin instance]] to $last"}]
    }
    fold {
      set label "$count cells, [get_full_name [$pin instance]] to $last"
    }
  }
  lappend text [format "  %7s %7s %8s  %s" [shown $cell_delay] [shown $net_delay] [shown $arrival] $label]
}
lappend text [format "  %7s %7s %8s  %s" "" "" $data_arrival "[get_full_name $end_pin], data arrival"]

set channel [open $report w]
puts $channel [format "row %-8s %-6s %-13s %9s  %s" $mode $side $corner $slack [get_full_name $end_pin]]
puts $channel [join $text "\n"]
close $channel
puts [join $text "\n"]
puts "$prefix slack $slack ns"
