# Endpoints covered by each timing exception

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wpc"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "wpc"}]
if {[info exists ::env(EXCEPTIONS_REPORT)]} {
  set report $::env(EXCEPTIONS_REPORT)
} else {
  set report [file join $build reports exceptions.txt]
}
if {![info exists ::env(EXCEPTIONS_ODB)]} {
  set ::env(EXCEPTIONS_ODB) [file join $build final.odb]
}
file mkdir [file dirname $report]

# Run each mode in a session of its own, since every mode has its own SDC
if {![info exists ::env(EXCEPTIONS_MODE)]} {
  set modes {func shift capture}
  set failures {}
  set rows {}
  set totals {}
  set notes {}
  foreach mode $modes {
    set part "[file rootname $report]_$mode[file extension $report]"
    file delete $part
    set ::env(EXCEPTIONS_MODE) $mode
    set ::env(EXCEPTIONS_REPORT) $part
    puts "exceptions: starting $mode"
    set start [clock seconds]
    set status [catch {
      exec openroad -no_init -no_splash -exit -threads [sta::thread_count] [info script] >@ stdout 2>@ stderr
    }]
    puts "exceptions: $mode took [expr {[clock seconds] - $start}] s"

    # Take the session's rows from its own part
    set text ""
    if {[file exists $part]} {
      set channel [open $part]
      set text [read -nonewline $channel]
      close $channel
    }
    if {$status != 0 || ![regexp -line {^total\t(.*)$} $text -> total]} {
      set reason "session ended without a result"
      regexp -line {^exceptions \([^)]*\): FAIL, (.*)$} $text -> reason
      lappend failures "$mode: $reason"
      continue
    }
    lappend totals [split $total \t]
    foreach line [split $text \n] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        row {
          lappend rows [lrange $fields 1 end]
        }
        note {
          lappend notes "$mode: [lindex $fields 1]"
        }
      }
    }
  }

  # Table of every exception in every mode
  set lines {}
  lappend lines "Timing exceptions of $::env(EXCEPTIONS_ODB)"
  lappend lines "Covered counts, once the delay limits are in and before any false path, the endpoints"
  lappend lines "that the exception's -from, -through and -to lists reach on setup or hold paths. Own"
  lappend lines "counts those reached on the exception's own side only, and Clocked those reached with"
  lappend lines "no exception applied. Clocks are those of the worst path of each endpoint."
  lappend lines ""
  set format "%-7s %-19s %-20s %-30s %7s %5s %7s  %s"
  lappend lines [format $format Mode Line Command Objects Covered Own Clocked "Launch > capture"]
  set sites {}
  foreach row $rows {
    lassign $row mode site command objects covered own clocked clocks
    lappend lines [format $format $mode $site $command $objects $covered $own $clocked $clocks]
    if {$site ni $sites} {
      lappend sites $site
    }
  }
  lappend lines ""

  # Totals of each mode
  set format "%-7s %10s %11s %9s %7s"
  lappend lines [format $format Mode Exceptions "Sum covered" Distinct Timed]
  set sum_covered 0
  set sum_timed 0
  foreach total $totals {
    lassign $total mode count covered distinct timed
    lappend lines [format $format $mode $count $covered $distinct $timed]
    incr sum_covered $covered
    incr sum_timed $timed
  }
  lappend lines [format $format all "" $sum_covered "" $sum_timed]
  lappend lines ""
  lappend lines "[llength $sites] SDC lines hold an exception or a case analysis."
  foreach note $notes {
    lappend lines "Note: $note"
  }
  if {[llength $failures] == 0} {
    set verdict "exceptions: [llength $rows] rows, $sum_covered endpoints covered in sum, $sum_timed timed"
  } else {
    set verdict "exceptions: FAIL, [join $failures {; }]"
  }
  lappend lines $verdict
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "exceptions: wrote $report"
  exit [expr {[llength $failures] > 0}]
}

set mode $::env(EXCEPTIONS_MODE)
set prefix "exceptions ($mode):"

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
# The slow corner alone serves, because the count depends on the constraints and the netlist
# and not on delays.
set corner ss_100C_1v60
set odb $::env(EXCEPTIONS_ODB)
set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
set sram_lib [file join $build views sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set sdc [file normalize constraints/${design}_$mode.sdc]
foreach file [list $odb $cell_lib $sram_lib $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# Design and libraries
puts "$prefix reading $odb"
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb: $message"
}
read_liberty $cell_lib
read_liberty $sram_lib

# Record the exceptions while the SDC is read
# Path exceptions are held back, so that each one's reach can be measured alone. Case analysis
# goes through at once, as it decides which paths exist at all. Commands that would change
# the timed paths in a way this count does not follow stop the run.
set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set refused {set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
  set_data_check unset_path_exceptions unset_case_analysis set_clock_gating_check}
set recorded {}
set script [file normalize [info script]]

# Name the innermost SDC line being read
proc site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] ne $::script} {
      return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return "an unknown line"
}

proc hold_back {command args} {
  lappend ::recorded [list $command [site] $args]
}

proc pass_on {command args} {
  lappend ::recorded [list $command [site] $args]
  ::sta::real_$command {*}$args
}

proc refuse {command args} {
  error "$command at [site] is not understood by this count"
}

foreach command [concat $held set_case_analysis $refused] {
  rename ::sta::$command ::sta::real_$command
  if {$command in $held} {
    interp alias {} ::sta::$command {} hold_back $command
  } elseif {$command eq "set_case_analysis"} {
    interp alias {} ::sta::$command {} pass_on $command
  } else {
    interp alias {} ::sta::$command {} refuse $command
  }
  if {[info commands ::$command] ne "" && [namespace origin ::$command] ne "::$command"} {
    rename ::$command {}
  }
  interp alias {} ::$command {} ::sta::$command
}

# Read the mode's constraints
# Collect the timer's warnings meanwhile, because a name that matches nothing is only warned of
# and would leave an exception or a budget short.
set warnings {}
rename ::sta::sta_warn ::sta::real_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::warnings "STA-$id $message at [site]"
  ::sta::real_sta_warn $id $message
}
set ::clock_tree_built 1
puts "$prefix reading $sdc"
set failed [catch {uplevel #0 [list source $sdc]} message]
rename ::sta::sta_warn {}
rename ::sta::real_sta_warn ::sta::sta_warn
if {$failed} {
  set where ""
  regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
  if {[info exists file]} {
    set where " at [file tail $file]:$line"
  }
  stop "cannot read $sdc$where: $message"
}
if {[llength $warnings] > 0} {
  stop "[llength $warnings] warnings while reading $sdc, first [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]

# Split an exception's arguments into its path filter and the check side it acts on
proc parse {command arguments} {
  set filter {}
  set groups {}
  set side min_max
  set known_flags {-setup -hold -ignore_clock_latency -start -end -asynchronous \
    -logically_exclusive -physically_exclusive -allow_paths}
  set path_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through \
    -fall_through}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $path_keys && $command ne "set_clock_groups"} {
      lappend filter $word [lindex $arguments [incr index]]
    } elseif {$word eq "-group" && $command eq "set_clock_groups"} {
      lappend groups [get_clocks [lindex $arguments [incr index]]]
    } elseif {$word in {-comment -name}} {
      incr index
    } elseif {$word in $known_flags} {
      if {$word eq "-setup"} {
        set side max
      } elseif {$word eq "-hold"} {
        set side min
      }
    } elseif {[string is double -strict $word] && $command ne "set_clock_groups"} {
      continue
    } else {
      error "$command: the argument $word is not understood by this count"
    }
  }
  if {"-setup" in $arguments && "-hold" in $arguments} {
    set side min_max
  }
  if {$command eq "set_max_delay"} {
    set side max
  } elseif {$command eq "set_min_delay"} {
    set side min
  }

  # Clock groups act on every path between any two of their groups
  set filters [list $filter]
  if {$command eq "set_clock_groups"} {
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] {
        if {$clock in [lindex $groups 0]} continue
        set clock
      }]
    }
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend filters [list -from $one -to $other]
        }
      }
    }
  }
  return [list $filters $side]
}

# Name the objects of a filter briefly
proc objects {filter} {
  set words {}
  foreach {key value} $filter {
    set clocks {}
    set ports 0
    set pins 0
    set cells 0
    foreach object $value {
      switch -glob $object {
        *_p_Clock {
          lappend clocks [get_name $object]
        }
        *_p_Port {
          incr ports
        }
        *_p_Pin {
          incr pins
        }
        *_p_Instance {
          incr cells
        }
        default {
          error "cannot name the object $object of $key"
        }
      }
    }
    set parts $clocks
    foreach {count noun} [list $ports ports $pins pins $cells cells] {
      if {$count > 0} {
        lappend parts "$count $noun"
      }
    }
    lappend words "[string trimleft $key -] [join $parts ,]"
  }
  return [join $words " "]
}

# Endpoints of the paths a filter reaches, with the clocks of each one's worst path
proc reach {filters side} {
  set found {}
  foreach filter $filters {
    foreach end [find_timing_paths {*}$filter -path_delay $side -group_path_count 100000000 \
        -endpoint_path_count 1] {
      set launch [get_property $end startpoint_clock]
      if {$launch in {"" NULL}} {
        set launch [expr {[[get_property $end startpoint] is_top_level_port] ? "port" : "none"}]
      } else {
        set launch [get_name $launch]
      }
      set capture [$end target_clk]
      set capture [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]
      dict lappend found [get_full_name [$end pin]] $launch $capture
    }
  }
  return $found
}

# Summarize the clocks of the ends found
proc clocks_of {found} {
  set launches {}
  set captures {}
  set inside 0
  dict for {pin pairs} $found {
    foreach {launch capture} $pairs {
      if {$launch ni $launches} {
        lappend launches $launch
      }
      if {$capture ni $captures} {
        lappend captures $capture
      }
      if {$launch eq $capture && $launch ni {port none}} {
        incr inside
      }
    }
  }
  if {[llength $launches] == 0} {
    return [list - 0]
  }
  return [list "[join [lsort $launches] ,] > [join [lsort $captures] ,]" $inside]
}

# Parse every path exception before any is measured
set exceptions {}
set sites {}
foreach entry $recorded {
  lassign $entry command site arguments
  if {$site ni $sites} {
    lappend sites $site
  }
  if {$command eq "set_case_analysis"} {
    continue
  }
  if {[catch {parse $command $arguments} parsed]} {
    stop "$parsed at $site"
  }
  lassign $parsed filters side
  dict set exceptions [llength $exceptions] [list $command $site $arguments $filters $side]
}
puts "$prefix [dict size $exceptions] path exceptions and [expr {[llength $recorded] - [dict size $exceptions]}] case analyses"

# Count the clocked endpoints each one reaches with no exception applied
# clk_rww has no common period with clk_wr and clk_cfg, which the timer notes on every search
# across them until the crossing exceptions are in.
suppress_message STA 1010
set clocked {}
dict for {key exception} $exceptions {
  lassign $exception command site arguments filters side
  dict set clocked $key [dict size [reach $filters min_max]]
}

# Bring in the delay limits, which time paths that had no clock, and measure each exception
foreach entry $recorded {
  lassign $entry command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    ::sta::real_$command {*}$arguments
  }
}
set rows {}
set covered_sum 0
set distinct {}
set notes {}
dict for {key exception} $exceptions {
  lassign $exception command site arguments filters side
  set found [reach $filters min_max]
  set own [expr {$side eq "min_max" ? [dict size $found] : [dict size [reach $filters $side]]}]
  lassign [clocks_of $found] clocks inside
  set label $command
  if {$side ne "min_max" && $command in {set_false_path set_multicycle_path}} {
    append label [expr {$side eq "max" ? " -setup" : " -hold"}]
  }
  set names [objects [lindex $filters 0]]
  if {[llength $filters] > 1} {
    set names "[llength $filters] group pairs"
  }
  lappend rows [list $mode $site $label $names [dict size $found] $own [dict get $clocked $key] $clocks]
  incr covered_sum [dict size $found]
  foreach pin [dict keys $found] {
    dict set distinct $pin 1
  }
  if {[dict size $found] == 0} {
    lappend notes "$command at $site reaches no endpoint"
  }
  if {$inside > 0} {
    lappend notes "$command at $site covers $inside paths launched and captured by one clock"
  }
  puts "$prefix $command at $site covers [dict size $found] endpoints"
}

# Apply the remaining exceptions and count the timed endpoints
foreach entry $recorded {
  lassign $entry command site arguments
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    ::sta::real_$command {*}$arguments
  }
}
set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [$end pin]] 1
}
puts "$prefix [dict size $timed] endpoints timed for setup"

# Case analysis rows, which exclude paths but are no path exceptions
foreach entry $recorded {
  lassign $entry command site arguments
  if {$command eq "set_case_analysis"} {
    lassign $arguments value objects
    lappend rows [list $mode $site "$command $value" [objects [list -on $objects]] - - - -]
  }
}

set channel [open $report w]
foreach row $rows {
  puts $channel "row\t[join $row \t]"
}
foreach note $notes {
  puts $channel "note\t$note"
}
puts $channel "total\t$mode\t[dict size $exceptions]\t$covered_sum\t[dict size $distinct]\t[dict size $timed]"
close $channel
puts "$prefix $covered_sum endpoints covered in sum, [dict size $distinct] distinct"
