# Hand-off views of wpc

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: the environment variable $name is not set"
  }
  return $::env($name)
}

proc existing {path what} {
  if {![file isfile $path]} {
    error "views: $what $path not found"
  }
  return $path
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set design [setting DESIGN]
set database [existing [setting VIEWS_ODB] database]
set folder [setting VIEWS_DIR]
set step [setting VIEWS_STEP]
file mkdir $folder

# Libraries, database and parasitics of one corner
proc read_corner {corner} {
  global database design folder
  read_liberty [existing [file join [setting CELL_LIB_DIR] sky130_fd_sc_hd__$corner.lib] Liberty]
  read_liberty [existing [setting SRAM_LIB] Liberty]
  puts "views: reading $database"
  read_db $database
  read_spef [existing [file join $folder ${design}_$corner.spef] SPEF]
  report_parasitic_annotation
}

if {$step eq "abstract"} {
  puts "views: reading $database"
  read_db $database
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  proc coordinates {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Find the notch
  # The notch is the hard placement blockage in the south-east corner, which the block also
  # keeps free of wires with an obstruction on every routing layer.
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$notch eq ""} {
    error "views: no hard blockage in the south-east corner"
  }
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "li1"} {
      lappend routing_layers $layer
    }
  }
  foreach layer $routing_layers {
    set kept 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer
          && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
        set kept 1
      }
    }
    if {!$kept} {
      error "views: the notch has no obstruction on [$layer getName]"
    }
  }

  # Open the notch in the abstract less what the block's own shapes cover
  # A shape that crosses a face of the notch moves that face of the opening back to the
  # shape's edge, so each layer stays obstructed wherever the block has metal (the met1
  # rail on the north face reaches half its width into the notch).
  proc trim {hole box what} {
    lassign $hole x0 y0 x1 y1
    lassign $box u0 v0 u1 v1
    if {!($u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1)} {
      return $hole
    }
    if {$v1 > $y1} {
      return [list $x0 $y0 $x1 [expr {min($y1, $v0)}]]
    }
    if {$u0 < $x0} {
      return [list [expr {max($x0, $u1)}] $y0 $x1 $y1]
    }
    error "views: $what lies inside the notch at $box"
  }
  set shapes {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend shapes [$box getTechLayer] [coordinates $box] "a [$net getName] wire"
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          lassign [coordinates $part] u0 v0 u1 v1
          lappend shapes [$part getTechLayer] [list [expr {$x + $u0}] [expr {$y + $v0}] \
            [expr {$x + $u1}] [expr {$y + $v1}]] "a [$net getName] via"
        }
      }
    }
  }
  foreach terminal [$block getBTerms] {
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [$box getTechLayer] [coordinates $box] "pin [$terminal getName]"
      }
    }
  }
  foreach instance [$block getInsts] {
    lassign [coordinates [$instance getBBox]] u0 v0 u1 v1
    lassign $notch x0 y0 x1 y1
    if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      error "views: instance [$instance getName] overlaps the notch"
    }
  }
  set holes [dict create]
  foreach layer $routing_layers {
    dict set holes [$layer getName] $notch
  }
  foreach {layer box what} $shapes {
    if {$layer eq "NULL" || ![dict exists $holes [$layer getName]]} continue
    dict set holes [$layer getName] [trim [dict get $holes [$layer getName]] $box $what]
  }

  # Layers without routing take the smallest opening of the routing layers
  set common $notch
  dict for {name hole} $holes {
    lassign $hole x0 y0 x1 y1
    set common [list [expr {max($x0, [lindex $common 0])}] $y0 $x1 [expr {min($y1, [lindex $common 3])}]]
  }
  dict for {name hole} $holes {
    puts "views: open on $name [lmap value $hole {expr {$value / double($dbu)}}] um"
  }

  # Rectangles that cover the die less one hole, in slabs above and beside it
  proc cover {die hole} {
    lassign $die x0 y0 x1 y1
    lassign $hole u0 v0 u1 v1
    set pieces {}
    if {$v1 < $y1} {
      lappend pieces [list $x0 $v1 $x1 $y1]
    }
    if {$u0 > $x0} {
      lappend pieces [list $x0 $y0 $u0 $v1]
    }
    return $pieces
  }

  # Abstract
  # Obstruct every layer up to the top signal layer over the die less the notch. The layers
  # above carry only supply straps, which the pins already show, so the chip can route
  # between them.
  set abstract [file join $folder $design.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  set top_signal_layer [$tech findLayer [lindex [split [setting PLACE_SIGNAL_LAYERS] -] end]]
  set text [read_text $abstract]
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> written]} {
    error "views: $abstract has no obstructions"
  }
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set obstructions "\n  OBS\n"
  foreach {statement name} [regexp -all -inline {LAYER (\S+) ;} $written] {
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] > [$top_signal_layer getRoutingLevel]} continue
    set hole [expr {[dict exists $holes $name] ? [dict get $holes $name] : $common}]
    append obstructions "    LAYER $name ;\n"
    foreach piece [cover $die_box $hole] {
      append obstructions "      RECT [join [lmap value $piece {expr {$value / double($dbu)}}]] ;\n"
    }
  }
  append obstructions "  END\n"
  regsub {\n  OBS\n.*?\n  END\n} $text $obstructions text
  write_text $abstract $text
  puts "views: wrote $abstract ([regexp -all {\n  PIN } $text] pins)"

  # Netlists
  # The plain netlist leaves out the cells without signal pins (taps, fill, decap). The
  # netlist with supply pins keeps every cell, as layout versus schematic needs it.
  set physical {}
  foreach instance [$block getInsts] {
    dict set masters [[$instance getMaster] getName] [$instance getMaster]
  }
  dict for {name master} $masters {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical $name
    }
  }
  set netlist [file join $folder $design.v]
  write_verilog -remove_cells $physical $netlist
  puts "views: wrote $netlist without [join $physical {, }]"
  set netlist [file join $folder $design.pg.v]
  write_verilog -include_pwr_gnd $netlist
  puts "views: wrote $netlist with supply pins"

  # Scan chains
  # Walk each chain from its input port through the scan data pins to its output port,
  # passing the buffers that repair added on its links, and name the clock port that
  # reaches its flip-flops.
  set data_pin [setting STITCH_DATA_PIN]
  proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
  }
  proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    return $nets
  }
  proc successors {nets data_pin out_port} {
    set found {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match "$out_port\\\[*" [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $data_pin} {
          lappend found $inst
        } elseif {[single_input $inst] ne "" && [llength [output_nets $inst]] == 1} {
          lappend nets {*}[output_nets $inst]
        }
      }
    }
    return $found
  }
  proc clock_port {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[string match *__mux2_* [[$driver getMaster] getName]]} {
        set next [$driver findITerm A0]
      } elseif {[single_input $driver] ne ""} {
        set next [single_input $driver]
      } else {
        foreach iterm [$driver getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set next $iterm
          }
        }
      }
      set net [$next getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
  }
  set in_port [setting STITCH_IN_PORT]
  set out_port [setting STITCH_OUT_PORT]
  set lines [list [format "%-6s %-13s %-14s %-8s %s" chain input output clock length]]
  set limit [llength [$block getInsts]]
  for {set i 0} {[$block findBTerm "$in_port\[$i\]"] ne "NULL"} {incr i} {
    set start [$block findBTerm "$in_port\[$i\]"]
    set members {}
    set next [successors [list [$start getNet]] $data_pin $out_port]
    while {[llength $next] == 1 && [lindex $next 0] ne "$out_port\[$i\]"} {
      lappend members [lindex $next 0]
      if {[llength $members] > $limit} {
        error "views: chain $i loops"
      }
      set next [successors [output_nets [lindex $next 0]] $data_pin $out_port]
    }
    if {$next ne [list "$out_port\[$i\]"] || [llength $members] == 0} {
      error "views: chain $i stops after [llength $members] flip-flops, at\
        [lmap item $next {expr {[string match _* $item] ? [$item getName] : $item}}]"
    }
    set clocks [lsort -unique [lmap member $members {clock_port $member}]]
    lappend lines [format "%-6d %-13s %-14s %-8s %d" $i "$in_port\[$i\]" "$out_port\[$i\]" \
      [join $clocks ,] [llength $members]]
  }
  set chains [file join $folder ${design}_scan_chains.txt]
  write_text $chains "# Scan chains of $design, traced by flow/views.tcl on the final database\n[join $lines \n]\n"
  puts "views: wrote $chains, [expr {[llength $lines] - 1}] chains"
  exit
}

set corner [setting VIEWS_CORNER]
if {$step eq "parasitics"} {
  set parasitics [file join $folder ${design}_$corner.spef]
  if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    file copy -force [existing $::env(VIEWS_SPEF) SPEF] $parasitics
    puts "views: copied $::env(VIEWS_SPEF) to $parasitics"
    exit
  }
  puts "views: reading $database"
  read_db $database
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # Extract with the kit's rules for the corner's wires
  set rc [dict get {ss max tt nom ff min} [lindex [split $corner _] 0]]
  set kit [setting PDK_ROOT]
  set rules [existing $kit/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre "RC rules"]

  # Take the via resistance from the kit's nominal technology LEF at every corner
  # The flow's technology LEF has none, and the database holds the kilohm figures of
  # set_layer_rc, which the extractor would read as ohms. Sign-off extracts with the nominal
  # cut resistance at every corner too, so the views rest on the parasitics it timed.
  set vias [existing $kit/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
    "technology LEF"]
  set layer ""
  foreach line [split [read_text $vias] \n] {
    regexp {^LAYER (\w+)} $line -> layer
    if {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]
        && [[$tech findLayer $layer] getType] eq "CUT"} {
      [$tech findLayer $layer] setResistance $ohms
      puts "views: $layer $ohms ohm a cut"
    }
  }

  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    error "views: $database has no routed net to extract"
  }
  puts "views: extracting $wired routed nets with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $parasitics
  puts "views: wrote $parasitics"
  exit
}

if {$step eq "constraints"} {
  set mode [setting VIEWS_MODE]
  read_corner $corner

  # Resolve the port budgets
  # The committed SDC counts each budget from the clock's arrival at the register nearest
  # the clock's mean arrival, which its helper finds on this layout at this corner.
  set source [existing constraints/${design}_$mode.sdc constraints]
  set ::clock_tree_built 1
  read_sdc $source
  set written [file join $folder ${design}_${mode}_$corner.sdc]
  write_sdc -no_timestamp -digits 6 $written

  # Name the reference registers and their clock arrivals in the header
  set text [read_text $written]
  set references [dict create]
  foreach {line clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  set header "# Constraints of $design in mode $mode at $corner\n"
  append header "# Written by flow/views.tcl from constraints/${design}_$mode.sdc on the timed final database.\n"
  append header "# Port budgets count from the clock's rising-edge arrival at a reference register:\n"
  dict for {clock pin} $references {
    set clock_pin [get_pins $pin]
    append header [format "#   %-8s %s early %.4f ns late %.4f ns\n" $clock $pin \
      [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
  }
  append header "set_units -time ns -capacitance pF\n"
  write_text $written "$header$text"
  puts "views: wrote $written with [dict size $references] reference registers"

  # Note the slew that the SDC's port drivers give each input
  # The Liberty view is timed without the drivers' delay but at their slew, so that its
  # scalar arcs hold for the block's own port drivers.
  set slews {}
  foreach port [get_ports * -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $port slew_max_$edge]
      if {$slew ne "INF" && $slew > 0} {
        lappend slews "set_input_transition -$edge $slew \[get_ports \{[get_full_name $port]\}\]"
      }
    }
  }
  set work [setting VIEWS_WORK]
  file mkdir $work
  write_text [file join $work ${design}_${mode}_${corner}_slews.sdc] "[join $slews \n]\n"
  puts "views: noted [llength $slews] input slews"
  exit
}

if {$step ne "timing"} {
  error "views: unknown step $step"
}
read_corner $corner

# Constraints without the port delays and drivers
# write_timing_model would count a driver's delay into every arc, and the chip's own drivers
# take its place. The drivers' slews stay. The port delays are replaced below by delays of
# zero.
set source [existing [file join $folder ${design}_func_$corner.sdc] constraints]
set kept {}
set budgeted [dict create]
foreach line [split [read_text $source] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{([^\}]+)\}\]$} \
      $line -> direction clock port]} {
    dict set budgeted $port $clock
    continue
  }
  if {[regexp {^set_driving_cell } $line]} continue
  lappend kept $line
}
set work [setting VIEWS_WORK]
file mkdir $work
set bare [file join $work ${design}_func_${corner}_bare.sdc]
write_text $bare [join $kept \n]
read_sdc $bare
read_sdc [existing [file join $work ${design}_func_${corner}_slews.sdc] "input slews"]
puts "views: read $bare with clocks [lmap clock [all_clocks] {get_name $clock}], and the drivers' slews"
puts "views: [dict size $budgeted] ports carry a budget"

# Write the timer's own model
# It times the ports without the SDC's derates, so its arcs are replaced below by the derated
# figures of this session, and it leaves out the arcs of the ports without a budget.
set raw [file join $work ${design}_${corner}_raw.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $raw
puts "views: wrote the timer's model $raw"

# Clock periods and uncertainties
set periods [dict create]
set setup_margins [dict create]
set hold_margins [dict create]
foreach line $kept {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock $period
  }
  if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
    dict set setup_margins $clock $value
  }
  if {[regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line -> value clock]} {
    dict set hold_margins $clock $value
  }
}

# Time every budgeted port from a zero delay at its clock's edge
# A port that nothing reads or drives keeps no arc.
set inputs {}
set outputs {}
dict for {port clock} $budgeted {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $port]]] == 0} {
    puts "views: $port is not connected"
    continue
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    lappend inputs $port
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    lappend outputs $port
  }
}

# Setup and hold of the inputs
# A zero input delay has no clock path, so the slack holds the data delay, the capture
# latency and the register's check and nothing else.
set arcs [dict create]
foreach port $inputs {
  set clock [dict get $budgeted $port]
  foreach edge {rise fall} {
    set slack [get_property [get_ports $port] slack_max_$edge]
    if {$slack ne "INF"} {
      dict set arcs [list $port setup_rising ${edge}_constraint] \
        [expr {[dict get $periods $clock] - [dict get $setup_margins $clock] - $slack}]
    }
    set slack [get_property [get_ports $port] slack_min_$edge]
    if {$slack ne "INF"} {
      dict set arcs [list $port hold_rising ${edge}_constraint] \
        [expr {-$slack - [dict get $hold_margins $clock]}]
    }
  }
}

# Clock insertion delay from each clock port to its registers and macros
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[dict get $periods $name] / 2.0}]
  set early {}
  set late {}
  set early_fall {}
  set late_fall {}
  foreach pin [all_registers -clock $name -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend early_fall [expr {[get_property $pin arrival_min_fall] - $half}]
    lappend late_fall [expr {[get_property $pin arrival_max_fall] - $half}]
  }
  dict set arcs [list $name min_clock_tree_path cell_rise] [tcl::mathfunc::min {*}$early]
  dict set arcs [list $name min_clock_tree_path cell_fall] [tcl::mathfunc::min {*}$early_fall]
  dict set arcs [list $name max_clock_tree_path cell_rise] [tcl::mathfunc::max {*}$late]
  dict set arcs [list $name max_clock_tree_path cell_fall] [tcl::mathfunc::max {*}$late_fall]
}

# Clock to output at each load of the model's table, and at the SDC's load
set text [read_text $raw]
if {![regexp {index_1\("([^"]+)"\)} $text -> axis]} {
  error "views: $raw has no load table"
}
set sdc_load [lindex [regexp -inline {set_load -pin_load (\S+) } [join $kept \n]] 1]
if {$sdc_load eq ""} {
  error "views: $source sets no output load"
}
set loads [lsort -real -unique [concat [split [string map {" " ""} $axis] ,] $sdc_load]]
set axis [join [lmap value $loads {format %.5f $value}] {, }]
puts "views: clock to output at [llength $loads] loads, $axis pF"

proc extend {name key value} {
  upvar $name figures
  if {[dict exists $figures $key]} {
    dict set figures $key [concat [dict get $figures $key] $value]
  } else {
    dict set figures $key [list $value]
  }
}

# Read the parasitics again after each change of load, because the timer keeps the
# reduced networks of the port nets from the load that it first timed them with.
foreach value $loads {
  set_load -pin_load $value [get_ports $outputs]
  read_spef [file join $folder ${design}_$corner.spef]
  foreach port $outputs {
    set clock [dict get $budgeted $port]
    foreach edge {rise fall} {
      set slack [get_property [get_ports $port] slack_max_$edge]
      if {$slack eq "INF"} {
        error "views: output $port has no path from $clock"
      }
      extend arcs [list $port rising_edge cell_$edge] \
        [expr {[dict get $periods $clock] - [dict get $setup_margins $clock] - $slack}]
      extend arcs [list $port rising_edge ${edge}_transition] \
        [get_property [get_ports $port] slew_max_$edge]
    }
  }
}

# Rewrite the model with the derated figures
# Each timing group is buffered until it closes, then written with new values or left out.
proc listed {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}
set lines {}
set pin ""
set group ""
set depth 0
set dropped 0
set written [dict create]
set direction ""
foreach line [split $text \n] {
  if {$group eq ""} {
    if {[regexp {^(\s*)index_1\(} $line -> indent]} {
      set line "${indent}index_1(\"$axis\");"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*direction : (\w+);} $line -> direction

    # Give outputs no pin capacitance
    # The timer counts an output's own capacitance into the load of the chip's net, and
    # the clock-to-output arcs already hold the block's wire to the pin.
    if {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    }
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend lines $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue

  # Close the group
  set body [join $group \n]
  set group ""
  if {![regexp {timing_type : (\w+);} $body -> type]} {
    error "views: a timing group of $pin has no type"
  }
  if {[regexp {related_pin : "([^"]+)";} $body -> related]} {
    if {![dict exists $budgeted $pin]} {
      incr dropped
      continue
    }
    if {$related ne [dict get $budgeted $pin]} {
      error "views: $pin has a $type arc from $related, its budget counts from [dict get $budgeted $pin]"
    }
  } elseif {![regexp {clock_tree_path} $type]} {
    error "views: unexpected $type arc at $pin"
  }
  set table ""
  foreach row [split $body \n] {
    regexp {^\s*(\w+)\(\w+\) \{} $row -> table
    if {[regexp {^(\s*)values\(} $row -> indent]} {
      if {![dict exists $arcs [list $pin $type $table]]} {
        error "views: no figure for the $table table of $type at $pin"
      }
      set row "${indent}values(\"[listed [dict get $arcs [list $pin $type $table]]]\");"
      dict set written [list $pin $type $table] 1
    }
    if {[regexp {^(\s*)index_1\(} $row -> indent]} {
      set row "${indent}index_1(\"$axis\");"
    }
    lappend lines $row
  }
}
if {$group ne ""} {
  error "views: $raw ends inside a timing group"
}

# Check that every figure found its table
foreach key [dict keys $arcs] {
  if {![dict exists $written $key]} {
    error "views: the model has no [lindex $key 2] table of [lindex $key 1] at [lindex $key 0]"
  }
}
set model [file join $folder ${design}_$corner.lib]
write_text $model [join $lines \n]
puts "views: wrote $model with [dict size $written] derated tables, $dropped timing groups of unbudgeted ports left out"
