# Clock wire by layer

set odb $::env(CLOCK_LAYERS_ODB)
if {![file exists $odb]} {
  error "clock_layers: missing $odb"
}
read_db $odb
set block [ord::get_db_block]

# Trace the clock networks back from register and macro clock pins
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {([$master isSequential] && [$mterm getSigType] eq "CLOCK") ||
        ([$master isBlock] && [string match clk* [$mterm getName]])} {
      lappend queue [$iterm getNet]
    }
  }
}
set nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $nets [$net getName]]} continue
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A0 A1 CLK} &&
          [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {[dict size $nets] == 0} {
  error "clock_layers: no clock nets in $odb"
}

# Measure routed wire, or global routing guides where the net has no wire
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set last ""
    }
  }
  return $lengths
}

# Sort the nets as global routing does: a net with a register or macro clock pin is a leaf
# and may use every signal layer, the others keep to the clock layers
set dbu [$block getDefUnits]
set totals [dict create]
set counts [dict create]
set unmarked 0
dict for {name net} $nets {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal]} continue
    if {([$master isSequential] && [$mterm getSigType] eq "CLOCK") ||
        ([$master isBlock] && [string match clk* [$mterm getName]])} {
      set leaf 1
    }
  }
  set class [expr {$leaf ? "leaf" : "tree"}]
  if {[$net getSigType] ne "CLOCK"} {
    incr unmarked
    puts "clock_layers: $name is not marked as a clock net"
  }
  dict incr counts $class
  dict for {layer length} [wire_lengths $net] {
    dict incr totals "$class $layer" $length
  }
}
puts "clock_layers: $odb"
puts [format "clock_layers: %d tree nets, %d leaf nets, %d not marked as clock nets" \
  [dict get $counts tree] [dict get $counts leaf] $unmarked]
foreach class {tree leaf} {
  set line "clock_layers: $class"
  foreach layer {li1 met1 met2 met3 met4 met5} {
    set length [expr {[dict exists $totals "$class $layer"] ? [dict get $totals "$class $layer"] : 0}]
    append line [format "  %s %.0f um" $layer [expr {double($length) / $dbu}]]
  }
  puts $line
}
