# SDF of wpc at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "capture_pulse_sdf: the environment variable $name is not set"
  }
  return $::env($name)
}

proc existing {path what} {
  if {![file isfile $path]} {
    error "capture_pulse_sdf: $what $path not found"
  }
  return $path
}

set corner [setting SDF_CORNER]
set database [existing [setting SDF_ODB] database]
set parasitics [existing [setting SDF_SPEF] SPEF]
set sdf [setting SDF_FILE]
file mkdir [file dirname $sdf]

# Read the routed design and the corner's libraries
# The SRAM has a typical view only, which every corner reads.
puts "capture_pulse_sdf: reading $database at $corner"
read_db $database
read_liberty [existing [file join [setting CELL_LIB_DIR] sky130_fd_sc_hd__$corner.lib] Liberty]
read_liberty [existing [setting SRAM_LIB] Liberty]

# Read the capture constraints for the port drivers and loads
# Free scan_mode and scan_en, which the simulation switches, so that every arc of the clock
# multiplexers and scan flops gets its delay.
set ::clock_tree_built 1
read_sdc [existing constraints/[setting DESIGN]_capture.sdc constraints]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics
read_spef $parasitics
report_parasitic_annotation

# Write the cell and interconnect delays
# A period separates hierarchy levels, so the flat instance names keep their slashes.
write_sdf -divider . -include_typ -no_timestamp -digits 4 $sdf
puts "capture_pulse_sdf: wrote $sdf"

# Find the clock networks
# They run from the clock ports through buffers, inverters, gates and multiplexers to the
# clock pins of registers and macros, where the search stops.
set block [ord::get_db_block]

proc is_register {instance} {
  set master [$instance getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  if {[string match *sdlclkp* [$master getName]]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

set kept [dict create]
set clock_nets [dict create]
set clock_pins {}
set nets {}
foreach port {clk_wr clk_rww clk_cfg clk_scan} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  dict set clock_nets [$net getName] 1
  foreach terminal [$net getITerms] {
    set instance [$terminal getInst]
    if {[$terminal isOutputSignal]} continue
    if {[is_register $instance]} {
      lappend clock_pins $terminal
      continue
    }
    if {[dict exists $kept [$instance getName]]} continue
    dict set kept [$instance getName] $instance
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set network [dict size $kept]

# Add the controllers
foreach instance [$block getInsts] {
  if {[string match {u_ctrl_*} [$instance getName]] || [string match {u_cfg_mux/*} [$instance getName]]} {
    dict set kept [$instance getName] $instance
  }
  if {[string match {*_mux/u_cell} [$instance getName]]} {
    lappend clock_pins [$instance findITerm X]
  }
}
set controllers [expr {[dict size $kept] - $network}]

# Add the logic behind every other input of those cells
# This takes in the paths of the gate enables and multiplexer selects back to the ports and
# registers.
set drivers {}
dict for {name instance} $kept {
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {[$terminal isInputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      lappend drivers $net
    }
  }
}
set cones 0
set visited [dict create]
while {[llength $drivers] > 0} {
  set drivers [lassign $drivers net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach terminal [$net getITerms] {
    set instance [$terminal getInst]
    if {![$terminal isOutputSignal] || [dict exists $kept [$instance getName]]} continue
    dict set kept [$instance getName] $instance
    incr cones
    if {[is_register $instance]} continue
    foreach input [$instance getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend drivers [$input getNet]
      }
    }
  }
}

# Write the cell list without escapes, as the simulator names the cells
set cell_list [file rootname $sdf].cells
set channel [open $cell_list w]
foreach name [lsort [dict keys $kept]] {
  puts $channel [string map {\\ {}} $name]
}
close $channel
puts "capture_pulse_sdf: wrote $cell_list, $network clock network cells, $controllers more in the controllers, $cones behind their other inputs"

# Write the clock arrival at every clock pin in functional mode
# The arrivals carry no derate, as the SDF, so the simulation can be held to them.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
unset_timing_derate
set arrivals [file rootname $sdf].arrivals
set channel [open $arrivals w]
foreach terminal $clock_pins {
  set instance [[$terminal getInst] getName]
  set pin [get_pins $instance/[[$terminal getMTerm] getName]]
  puts $channel [format "%s %s %.4f %.4f" [string map {\\ {}} $instance] [[$terminal getMTerm] getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}
close $channel
puts "capture_pulse_sdf: wrote $arrivals, rising and falling clock arrival in ns at [llength $clock_pins] pins"

# Write each domain's mean clock arrival at its registers in functional mode
# The four-state simulation with these delays presents each domain's inputs this long after
# the clock edge at the port, and then their input delay, as the functional constraints time
# the inputs from this arrival.
set means [file rootname $sdf].means
set channel [open $means w]
foreach clock {clk_wr clk_rww clk_cfg} {
  puts $channel [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $channel
puts "capture_pulse_sdf: wrote $means, mean clock arrival in ns of each domain"
