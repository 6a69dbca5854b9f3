# Abstract trial of wpc

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract_trial: the environment variable $name is not set"
  }
  return $::env($name)
}

proc existing {path what} {
  if {![file isfile $path]} {
    error "abstract_trial: $what $path not found"
  }
  return $path
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc say {text} {
  puts "abstract_trial: $text"
}

set design [setting DESIGN]
set folder [setting TRIAL_DIR]
set views [setting TRIAL_VIEWS]
set database [file join $folder trial.odb]
set margin 150.0
file mkdir $folder

# Time one corner in a session of its own
# The port budgets count from a reference register whose arrival differs by corner, so each
# corner gets its own constraints, and the top reads only that corner's Liberty view.
if {[info exists ::env(TRIAL_CORNER)]} {
  set corner $::env(TRIAL_CORNER)
  read_liberty [existing [file join [setting CELL_LIB_DIR] sky130_fd_sc_hd__$corner.lib] Liberty]
  read_liberty [existing [file join $views ${design}_$corner.lib] Liberty]
  read_db [existing $database database]

  # Clocks as the block's hand-off SDC gives them, propagated from the top's ports
  set constraints [read_text [existing [file join $views ${design}_func_$corner.sdc] constraints]]
  foreach line [split $constraints \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
      eval $line
    }
  }
  set_propagated_clock [all_clocks]

  # Drivers, loads and derates of a chip that holds the block
  # The block's Liberty view carries the block's own derates, so the instance is not derated
  # again.
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
  set_load 0.015 [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells ${design}_$corner/$design]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells ${design}_$corner/$design]

  # Port budgets counted from the clock edge at the top's clock port
  # A budget of the block counts from its reference register, so the top adds that
  # register's arrival to an input delay and takes it from an output delay, the late
  # arrival for a maximum delay and the early one for a minimum delay, as the timer does
  # with a reference pin.
  set arrivals [dict create]
  foreach {line clock early late} [regexp -all -inline -line \
      {^#\s+(\S+)\s+\S+ early (\S+) ns late (\S+) ns$} $constraints] {
    dict set arrivals $clock [list $early $late]
  }
  set budgeted {}
  foreach {line kind value clock side port} [regexp -all -inline -line \
      {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
      $constraints] {
    lassign [dict get $arrivals $clock] early late
    set shift [expr {$side eq "max" ? $late : $early}]
    if {$kind eq "input"} {
      set_input_delay -$side -add_delay [expr {$value + $shift}] -clock $clock [get_ports $port]
    } else {
      set_output_delay -$side -add_delay [expr {$value - $shift}] -clock $clock [get_ports $port]
    }
    lappend budgeted $port
  }
  set budgeted [lsort -unique $budgeted]
  say "$corner: [llength $budgeted] budgeted ports, reference arrivals $arrivals"

  # Write each port's slack at the top, first with the top's wires left out, so that the
  # block's pins see the drivers and loads of the block's own constraints, then with the
  # parasitics of the top's global route
  proc slacks {corner ports folder stage} {
    set channel [open [file join $folder ports_${corner}_$stage.tsv] w]
    puts $channel "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
    foreach port $ports {
      set row [list $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend row [get_property [get_ports $port] slack_${side}_$edge]
        }
      }
      puts $channel [join $row \t]
    }
    close $channel
    report_checks -path_delay max -format full_clock_expanded -digits 3 > [file join $folder setup_${corner}_$stage.rpt]
    report_checks -path_delay min -format full_clock_expanded -digits 3 > [file join $folder hold_${corner}_$stage.rpt]
    say [format "%s %s: worst slack setup %.3f ns, hold %.3f ns" $corner $stage \
      [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }
  slacks $corner $budgeted $folder pins
  source [setting RC_TCL]
  set_routing_layers -signal [setting PLACE_SIGNAL_LAYERS]
  global_route
  estimate_parasitics -global_routing
  slacks $corner $budgeted $folder routed
  exit
}

# Read the block as the chip sees it
read_lef [existing [setting TECH_LEF] "technology LEF"]
read_lef [existing [setting CELL_LEF] "cell LEF"]
read_lef [existing [setting TRIAL_LEF] "abstract"]
set master [[ord::get_db] findMaster $design]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
say "abstract $design of $width x $height um"

# Write a top that connects every signal pin to a port of its own name
set buses [dict create]
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} continue
  set name [$terminal getName]
  set direction [string tolower [$terminal getIoType]]
  if {[regexp {^(\S+)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction ""]
  }
}
set ports {}
set declarations {}
set connections {}
dict for {name entry} $buses {
  lassign $entry direction high
  lappend ports $name
  lappend declarations "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
  lappend connections "    .$name\($name\)"
}
set top ${design}_trial
set netlist [file join $folder $top.v]
set channel [open $netlist w]
puts $channel "module $top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_$design ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
say "wrote $netlist with [dict size $buses] ports and buses"
read_verilog $netlist
link_design $top

# Die with room around the block
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site [setting FLOOR_SITE]
source [setting TRACKS_TCL]
place_macro -macro_name u_$design -location [list $margin $margin] -orientation R0
set block [ord::get_db_block]
set instance [$block findInst u_$design]
$instance setPlacementStatus FIRM

# Find the notch as the abstract leaves it open on met2
# Keep the top's cells out of it with a placement blockage, since the read front end goes
# there. Wires still reach the pins on its faces.
set lef [read_text [setting TRIAL_LEF]]
regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions
regexp {LAYER met2 ;\n((?:\s+RECT [^\n]+\n)+)} "$obstructions\n" -> rectangles
set notch_x0 $width
set notch_y1 $height
foreach {row x0 y0 x1 y1} [regexp -all -inline {RECT (\S+) (\S+) (\S+) (\S+) ;} $rectangles] {
  if {$y0 == 0} {
    set notch_x0 [expr {min($notch_x0, $x1)}]
  }
  if {$x1 == $width} {
    set notch_y1 [expr {min($notch_y1, $y0)}]
  }
}
if {$notch_x0 >= $width || $notch_y1 <= 0} {
  error "abstract_trial: the abstract leaves no notch open on met2"
}
set dbu [$block getDbUnitsPerMicron]
set notch [list [expr {$margin + $notch_x0}] $margin [expr {$margin + $width}] [expr {$margin + $notch_y1}]]
odb::dbBlockage_create $block {*}[lmap value $notch {expr {round($value * $dbu)}}]
say "notch of the abstract at [join $notch { }] um, kept free of cells"

# Place the top's ports on the die edge facing the block's pins
# Ports of the notch's pins go on the south edge under the notch, so their wires run
# through it as the front end's would.
proc names {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $found]
}
set top_of_notch [expr {$margin + $notch_y1}]
set_io_pin_constraint -region left:* -pin_names [names {clk_wr rst_wr_n fmt_*}]
set_io_pin_constraint -region right:[expr {$top_of_notch + 10}]-[expr {$die_height - 10}] \
  -pin_names [names {drv_*}]
set_io_pin_constraint -region top:* -pin_names [names {clk_cfg rst_cfg_n s_axi_*}]
set_io_pin_constraint -region bottom:10-[expr {$margin + $notch_x0 - 10}] \
  -pin_names [names {clk_scan scan_*}]
set_io_pin_constraint -region bottom:[expr {$margin + $notch_x0 + 10}]-[expr {$die_width - 10}] \
  -pin_names [names {clk_rww rst_rww_n rb_*}]
place_pins -hor_layers [setting FLOOR_PIN_LAYER_H] -ver_layers [setting FLOOR_PIN_LAYER_V]
say "placed [llength [$block getBTerms]] ports"

# Route globally on the block's signal layers
set_routing_layers -signal [setting PLACE_SIGNAL_LAYERS]
set congestion [file join $folder congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow [expr {[file exists $congestion] ? [llength [regexp -all -inline {\n} [read_text $congestion]]] : 0}]
say "global route: [llength [$block getNets]] nets, $overflow places of overflow"
write_db $database
say "wrote $database"

# Find access to every pin of the block
# The detailed router's pin access runs on the block's pins, and a pin without an access
# point is one that the chip cannot reach. The router stops at the first such pin.
set failures {}
set access ""
if {[catch {tee -variable access {pin_access}} message]} {
  say "pin access: FAIL, $message"
  lappend failures "pin access ($message)"
} elseif {![regexp {#macroNoAp\s*=\s*(\d+)} $access -> unreached]
    || ![regexp {#macroValidPlanarAp\s*=\s*(\d+)} $access -> planar]
    || ![regexp {#macroValidViaAp\s*=\s*(\d+)} $access -> stacked]} {
  error "abstract_trial: pin access printed no count of the block's pins"
} else {
  say "pin access: [expr {$planar + $stacked}] access points on the block's pins, $unreached pins without one"
  if {$unreached > 0} {
    lappend failures "$unreached pins unreached"
  }

  # Route in detail, which connects every pin for certain
  detailed_route -output_drc [file join $folder route_drc.rpt] -verbose 0
  set violations [drt::detailed_route_num_drvs]
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  say "detailed route: $open of [llength [$block getNets]] nets without wires, $violations violations"
  write_db [file join $folder routed.odb]
  if {$open > 0 || $violations > 0} {
    lappend failures "detailed route"
  }
}
if {$overflow > 0} {
  lappend failures "global route overflow"
}

# Time each corner and compare the ports with the block's own slacks
proc table {path} {
  set rows [dict create]
  foreach line [lrange [split [read_text [existing $path "port slacks"]] \n] 1 end] {
    if {$line ne ""} {
      dict set rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
  }
  return $rows
}

# Compare the top's port slacks with the block's, by check and direction
# Only the budgeted ports are compared, since the Liberty view carries no arcs for the
# asynchronous and scan ports. The view has one clock-to-output arc, the late one, so the
# hold of an output is reported but not judged.
proc compare {corner stage own seen tolerance} {
  upvar failures failures
  set labels {"input setup" "output setup" "input hold" "output hold"}
  set largest {0 0 0 0}
  set where {"" "" "" ""}
  set worst {INF INF INF INF}
  set block_worst {INF INF INF INF}
  set compared 0
  set unread {}
  dict for {port top_slacks} $seen {
    if {![dict exists $own $port]} {
      lappend failures "$corner $port has no slack of the block"
      continue
    }
    lassign [dict get $own $port] direction role
    if {$role ne "data"} {
      lappend unread $port
      continue
    }
    foreach index {0 1 2 3} block [lrange [dict get $own $port] 2 5] top $top_slacks {
      if {$block eq "INF" && $top eq "INF"} continue
      set key [expr {($index < 2 ? 0 : 2) + ($direction eq "output" ? 1 : 0)}]
      set label [lindex $labels $key]
      if {$block eq "INF" || $top eq "INF"} {
        lappend failures "$corner $stage $port $label timed on one side only"
        continue
      }
      incr compared
      set difference [expr {$top - $block}]
      if {abs($difference) > abs([lindex $largest $key])} {
        lset largest $key $difference
        lset where $key $port
      }
      if {[lindex $worst $key] eq "INF" || $top < [lindex $worst $key]} {
        lset worst $key $top
      }
      if {[lindex $block_worst $key] eq "INF" || $block < [lindex $block_worst $key]} {
        lset block_worst $key $block
      }
      if {$key == 3} continue
      if {$stage eq "pins" && abs($difference) > $tolerance} {
        lappend failures "$corner $port $label differs by [format %.1f [expr {$difference * 1000}]] ps"
      }
      if {$top < 0} {
        lappend failures "$corner $stage $port $label slack [format %.3f $top] ns"
      }
    }
  }
  foreach key {0 1 2 3} label $labels {
    if {[lindex $worst $key] eq "INF"} continue
    say [format "%s %-6s %-12s worst %7.3f ns, block %7.3f ns, largest difference %+7.1f ps at %s" \
      $corner $stage $label [lindex $worst $key] [lindex $block_worst $key] \
      [expr {[lindex $largest $key] * 1000}] [lindex $where $key]]
  }
  say "$corner $stage: $compared port slacks of [dict size $seen] budgeted ports compared,\
    [llength $unread] that the block does not read left out ([join $unread {, }])"
}

set tolerance 0.005
foreach corner [setting TRIAL_CORNERS] {
  set ::env(TRIAL_CORNER) $corner
  say "timing $corner"
  if {[catch {exec openroad -no_init -no_splash -exit -threads [sta::thread_count] [info script] \
      >@ stdout 2>@ stderr}]} {
    lappend failures "$corner session"
    continue
  }
  unset ::env(TRIAL_CORNER)
  set own [table [file join [setting TRIAL_PORTS] ports_func_${corner}_block.tsv]]
  compare $corner pins $own [table [file join $folder ports_${corner}_pins.tsv]] $tolerance
  compare $corner routed $own [table [file join $folder ports_${corner}_routed.tsv]] $tolerance
}

if {[llength $failures] == 0} {
  say "PASS"
} else {
  foreach failure [lrange $failures 0 19] {
    say "miss: $failure"
  }
  say "FAIL, [llength $failures] misses"
}
