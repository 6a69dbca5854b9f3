# Clock insertion delay and skew

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wpc"}]
if {[info exists ::env(CLOCK_REPORT)]} {
  set report $::env(CLOCK_REPORT)
} else {
  set report [file join $build reports clock_report.txt]
}
file mkdir [file dirname $report]

# Run each corner in a session of its own, because the timer gives a pin the worst arrival
# over all the corners of a session.
if {![info exists ::env(CLOCK_CORNER)]} {
  set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
  if {[info exists ::env(CLOCK_CORNERS)]} {
    set corners $::env(CLOCK_CORNERS)
  }
  set failures {}
  set summary {}
  foreach corner $corners {
    set part "[file rootname $report]_$corner[file extension $report]"
    file delete $part
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_REPORT) $part
    puts "clock_report: starting $corner"
    set start [clock seconds]
    set status [catch {
      exec openroad -no_init -no_splash -exit -threads [sta::thread_count] [info script] >@ stdout 2>@ stderr
    }]
    set seconds [expr {[clock seconds] - $start}]
    puts "clock_report: $corner took $seconds s"

    # Take the corner's verdict from its own report
    set verdict ""
    if {[file exists $part]} {
      set channel [open $part]
      set text [read $channel]
      close $channel
      append summary $text "\n"
      regexp -line {^clock_report \(\S+\): (.*)$} $text -> verdict
    }
    if {$verdict eq "PASS" && $status == 0} {
      continue
    }
    if {$verdict eq "" || $verdict eq "PASS"} {
      set verdict "FAIL, session ended without a verdict"
    }
    lappend failures "$corner [string range $verdict 6 end]"
  }

  # Combine the corners
  if {[llength $failures] == 0} {
    set verdict "clock_report: PASS"
  } else {
    set verdict "clock_report: FAIL, [join $failures {; }]"
  }
  set channel [open $report w]
  puts -nonewline $channel $summary
  puts $channel $verdict
  close $channel
  puts "clock_report: wrote $report"
  puts $verdict
  exit [expr {[llength $failures] > 0}]
}

set corner $::env(CLOCK_CORNER)
set prefix "clock_report ($corner):"
set lines {}
set failures {}

proc progress {text} {
  global prefix
  puts "$prefix $text"
}

proc note {text} {
  global lines
  progress $text
  lappend lines $text
}

# Stop with a verdict when something can't be measured
proc stop {reason} {
  global prefix report lines
  note "cannot measure: $reason"
  set verdict "$prefix FAIL, cannot measure: $reason"
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  puts $channel $verdict
  close $channel
  puts $verdict
  exit 1
}

# Inputs
if {[info exists ::env(CLOCK_ODB)]} {
  set odb $::env(CLOCK_ODB)
} else {
  set odb [file join $build cts.odb]
}
set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
set sram_lib [file join $build views sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set sdc constraints/wpc_func.sdc
# Take one SPEF for every corner, or a name in which {corner} stands for the corner's name
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ni {"" none}} {
  set spef [string map [list "{corner}" $corner] $::env(CLOCK_SPEF)]
}
foreach file [list $odb $cell_lib $sram_lib $sdc {*}$spef] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# Design and libraries
note "Clock arrivals of $odb at $corner"
progress "reading $odb"
read_db $odb
set block [ord::get_db_block]
progress "reading the Liberty of $corner and the typical SRAM view"
read_liberty $cell_lib
read_liberty $sram_lib

# Functional constraints
# Mark the tree as built before the SDC is read, so that its port budgets count from the
# propagated arrivals.
set ::clock_tree_built 1
progress "reading $sdc"
read_sdc $sdc
set domains {clk_wr clk_rww clk_cfg}
foreach name $domains {
  if {[get_clocks -quiet $name] eq ""} {
    stop "$sdc defines no clock $name"
  }
}
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  progress "reading $spef"
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
  set guides 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guides 1
      break
    }
  }
  if {$guides} {
    progress "estimating parasitics from the global routing guides"
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    progress "estimating parasitics from placement"
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# Check that every clock net carries parasitics
# The dummy loads that balance a tree leave their outputs unconnected, so a driver without a
# net is passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin eq "" && $port ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin ne "" && [sta::is_clock $pin] && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  stop "[llength $bare] clock nets without parasitics, first the one driven by [lindex $bare 0]"
}

# Collect the clock pins
# The controllers' own registers run on the port clock ahead of the gate and feed only its
# enable, so they are no sinks of the domain trees and are left out of every figure.
set controllers {u_ctrl_wr u_ctrl_rww}
set clock_pins [all_registers -clock_pins]
progress "measuring [llength $clock_pins] clock pins"
if {[llength $clock_pins] == 0} {
  stop "no register clock pins in $odb"
}
set late {}
set early {}
set pins_of {}
set unclocked {}
set excluded {}
foreach name $domains {
  dict set registers $name {}
  dict set macros $name {}
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set controller [lsearch -inline -glob $controllers [lindex [split $instance /] 0]]
  if {$controller ne ""} {
    dict lappend excluded $controller $name
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  if {$clock ni $domains} {
    lappend unclocked $name
    continue
  }
  dict set late $name [get_property $pin arrival_max_rise]
  dict set early $name [get_property $pin arrival_min_rise]
  dict lappend pins_of $instance $name
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict lappend macros $clock $name
  } else {
    dict lappend registers $clock $name
  }
}
foreach controller $controllers {
  if {![dict exists $excluded $controller]} {
    stop "no registers of the controller $controller"
  }
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] clock pins reached by no functional clock or by several, first [lindex $unclocked 0]"
}
foreach name $domains {
  if {[llength [dict get $registers $name]] == 0} {
    stop "no registers on $name"
  }
}

# Arrival range of a set of clock pins: count, earliest early arrival, then the earliest and
# latest late arrival with their pins
proc arrivals {names} {
  global late early
  set low_early inf
  set low_late inf
  set high_late -inf
  foreach name $names {
    set low_early [expr {min($low_early, [dict get $early $name])}]
    if {[dict get $late $name] < $low_late} {
      set low_late [dict get $late $name]
      set earliest $name
    }
    if {[dict get $late $name] > $high_late} {
      set high_late [dict get $late $name]
      set latest $name
    }
  }
  return [list [llength $names] $low_early $low_late $earliest $high_late $latest]
}

# Judge one figure and add its row
proc judge {measure clock count low high value limit} {
  global rows failures
  set result info
  if {$limit ne "-"} {
    set result [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      lappend failures "$clock $measure"
    }
    set limit [format %.3f $limit]
  }
  lappend rows [format "%-22s %-8s %6d %8.3f %8.3f %8.3f %8s  %s" \
    $measure $clock $count $low $high $value $limit $result]
}

# Limits of the specification, in ns
set insertion_limit 3.5
set insertion_corner ss_100C_1v60
set skew_limit 0.6
set drive_skew_limit 0.4
set port_spread_limit 0.45
set rows {}
set extremes {}

# Insertion delay to flip-flops and macros
foreach name $domains {
  set sinks [concat [dict get $registers $name] [dict get $macros $name]]
  lassign [arrivals $sinks] count low_early low_late earliest high_late latest
  if {$high_late <= 0.0} {
    stop "$name reaches its sinks without delay, so it is not propagated"
  }
  set limit "-"
  if {$corner eq $insertion_corner && $name ne "clk_cfg"} {
    set limit $insertion_limit
  }
  judge insertion $name $count $low_early $high_late $high_late $limit
  lappend extremes [format "%-8s latest sink    %8.3f ns  %s" $name $high_late $latest]
}

# Skew within each domain, over flip-flops and SRAM clock pins
foreach name $domains {
  set sinks [concat [dict get $registers $name] [dict get $macros $name]]
  lassign [arrivals $sinks] count low_early low_late earliest high_late latest
  judge skew $name $count $low_late $high_late [expr {$high_late - $low_late}] $skew_limit
  lappend extremes [format "%-8s earliest sink  %8.3f ns  %s" $name $low_late $earliest]
  lappend extremes [format "%-8s latest sink    %8.3f ns  %s" $name $high_late $latest]
  if {[llength [dict get $macros $name]] > 0} {
    lassign [arrivals [dict get $macros $name]] count low_early low_late earliest high_late latest
    lappend extremes [format "%-8s earliest SRAM  %8.3f ns  %s" $name $low_late $earliest]
    lappend extremes [format "%-8s latest SRAM    %8.3f ns  %s" $name $high_late $latest]
  }
}

# Skew from clk_wr to clk_cfg, over every sink of both
lassign [arrivals [concat [dict get $registers clk_wr] [dict get $macros clk_wr]]] \
  write_count low_early write_low earliest write_high
lassign [arrivals [concat [dict get $registers clk_cfg] [dict get $macros clk_cfg]]] \
  host_count low_early host_low earliest host_high
set cross [expr {max($write_high - $host_low, $host_high - $write_low)}]
judge "skew to clk_cfg" clk_wr [expr {$write_count + $host_count}] \
  [expr {min($write_low, $host_low)}] [expr {max($write_high, $host_high)}] $cross $skew_limit

# Compare the mean arrivals of the two domains
set means {}
foreach name {clk_wr clk_cfg} {
  set sum 0.0
  foreach pin [dict get $registers $name] {
    set sum [expr {$sum + [dict get $late $pin]}]
  }
  dict set means $name [expr {$sum / [llength [dict get $registers $name]]}]
}
set mean_offset [expr {[dict get $means clk_cfg] - [dict get $means clk_wr]}]

# Trace the driver ports back through buffers to their registers
set drive_ports [get_ports {drv_data* drv_valid}]
progress "tracing [llength $drive_ports] driver ports to their registers"
set drive_registers {}
foreach port $drive_ports {
  set port_name [get_full_name $port]
  set starts [get_fanin -to $port -flat -startpoints_only]
  if {[llength $starts] != 1 || ![dict exists $late [get_full_name [lindex $starts 0]]]} {
    stop "$port_name is not driven by exactly one register"
  }
  set start [get_full_name [lindex $starts 0]]
  set register [string range $start 0 [expr {[string last / $start] - 1}]]
  foreach cell [get_fanin -to $port -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {$cell_name ni [list "" $register] && ![get_property $cell is_buffer]} {
      stop "$port_name passes $cell_name ([get_property $cell ref_name]), which is no buffer"
    }
  }
  if {$start ni $drive_registers} {
    lappend drive_registers $start
  }
}
lassign [arrivals $drive_registers] count low_early low_late earliest high_late latest
judge "drv register skew" clk_wr $count $low_late $high_late [expr {$high_late - $low_late}] \
  $drive_skew_limit

# Port registers of each clock
set port_groups {
  clk_wr  {fmt_data* fmt_valid drv_data* drv_valid}
  clk_rww {rb_sample* rb_bit* rb_valid}
  clk_cfg {s_axi_*}
}
foreach {name patterns} $port_groups {
  set port_registers {}

  # Take the registers that capture the inputs
  set inputs [get_ports $patterns -filter "direction == input"]
  if {[llength $inputs] > 0} {
    foreach end [get_fanout -from $inputs -flat -endpoints_only] {
      set end_name [get_full_name $end]
      set instance [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
      if {[dict exists $pins_of $instance]} {
        lappend port_registers {*}[dict get $pins_of $instance]
      }
    }
  }

  # Take the registers that launch the outputs
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $outputs] > 0} {
    foreach start [get_fanin -to $outputs -flat -startpoints_only] {
      set start_name [get_full_name $start]
      if {[dict exists $late $start_name]} {
        lappend port_registers $start_name
      }
    }
  }
  set port_registers [lsort -unique $port_registers]
  if {[llength $port_registers] == 0} {
    stop "no registers on the ports $patterns"
  }
  lassign [arrivals $port_registers] count low_early low_late earliest high_late latest
  judge "port register spread" $name $count $low_late $high_late [expr {$high_late - $low_late}] \
    $port_spread_limit
}

# Report
set excluded_count 0
dict for {controller names} $excluded {
  incr excluded_count [llength $names]
}
note "Parasitics $parasitics. SRAM from its typical view."
note "Rising-edge arrivals from the clock port, with the modelled port driver and the SDC's derates."
note "Insertion runs from the earliest early to the latest late arrival at flip-flops and macros."
note "Skews and spreads use late arrivals. Skews count every sink, SRAM clock pins included."
note "Skew to clk_cfg is the largest difference between a clk_wr and a clk_cfg sink."
note "The $excluded_count registers of [join $controllers { and }] are left out."
note ""
note [format "%-22s %-8s %6s %8s %8s %8s %8s  %s" Measure Clock Pins "Min ns" "Max ns" \
  "Value ns" "Limit ns" Result]
foreach row $rows {
  note $row
}
note ""
note [format "mean clk_cfg minus mean clk_wr %.3f ns" $mean_offset]
foreach line $extremes {
  note $line
}
if {[llength $failures] == 0} {
  set verdict "$prefix PASS"
} else {
  set verdict "$prefix FAIL, [join $failures {, }]"
}
set channel [open $report w]
puts $channel [join $lines "\n"]
puts $channel $verdict
close $channel
puts $verdict
exit [expr {[llength $failures] > 0}]
