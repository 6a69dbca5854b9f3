# Scan chains of wpc

set build $::env(BUILD_DIR)
read_db [file join $build global_place.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Move the SRAM read registers to their pins ahead of the chain order
source flow/pin_registers.tcl

# Match an instance name against a setting's pattern
# Only * and ? are wildcards, so the brackets of a bus index match themselves.
proc name_matches {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $plain]} {
      return 1
    }
  }
  return 0
}

# Pins and positions
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$inst getName] has no output"
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "scan_stitch: [$inst getName] has no clock pin"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Trace a clock net back to its port
# Buffers are passed through, a clock gate through its clock pin and a clock multiplexer
# through its functional input A0. The first multiplexer met is the domain's test clock
# multiplexer, the one of its controller or of the clk_cfg path.
proc clock_source {net} {
  set multiplexer ""
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match *__mux2_* $master]} {
      if {$multiplexer eq ""} {
        set multiplexer [$driver getName]
      }
      set next [$driver findITerm A0]
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } else {
      set next [clock_pin $driver]
    }
    set net [$next getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $multiplexer]
}

# Hilbert curve index of a point on a grid of 2^order by 2^order cells
proc hilbert_index {order x y} {
  set last [expr {(1 << $order) - 1}]
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Shorten a path between fixed ends by reversing stretches of it (2-opt)
# Only stretches of up to 40 points are tried, which finds most of the gain at a small cost.
proc shorten {points} {
  set last [expr {[llength $points] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 1} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr {$i + 1}]] bx by
      set stop [expr {min($i + 40, $last - 1)}]
      for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
        lassign [lindex $points $j] cx cy
        lassign [lindex $points [expr {$j + 1}]] dx dy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) \
          - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set stretch [lreverse [lrange $points [expr {$i + 1}] $j]]
          set points [lreplace $points [expr {$i + 1}] $j {*}$stretch]
          lassign [lindex $points [expr {$i + 1}]] bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $points
}

# Find the scan flip-flops and their clock domains
set data_pin $::env(STITCH_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)
set sources [dict create]
set domains [dict create]
set multiplexers [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] eq "NULL" || [$inst findITerm $enable_pin] eq "NULL"} {
    continue
  }
  if {[name_matches [$inst getName] $::env(SCAN_EXCLUDE)]} {
    error "scan_stitch: [$inst getName] is a scan flip-flop but belongs off the chains"
  }
  set net [[clock_pin $inst] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set key [$net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [clock_source $net]
  }
  lassign [dict get $sources $key] domain multiplexer
  if {$multiplexer eq ""} {
    error "scan_stitch: [$inst getName] is clocked from $domain without a test clock multiplexer"
  }
  dict lappend domains $domain $inst
  dict set multiplexers $domain $multiplexer
  lappend flops $inst
}
puts "scan_stitch: [llength $flops] scan flip-flops in [dict size $domains] clock domains"
dict for {domain members} $domains {
  puts "scan_stitch: $domain, [llength $members] flip-flops, clocked through\
    [dict get $multiplexers $domain]"
}

# Share the chains among the domains
# Each further chain goes to the domain with the longest chains at that point, which gives
# the shortest longest chain.
set chain_count $::env(STITCH_CHAINS)
if {$chain_count < [dict size $domains]} {
  error "scan_stitch: $chain_count chains for [dict size $domains] clock domains"
}
set shares [dict create]
dict for {domain members} $domains {
  dict set shares $domain 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
  set widest ""
  dict for {domain members} $domains {
    set longest [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$widest eq "" || $longest > $widest_length} {
      set widest $domain
      set widest_length $longest
    }
  }
  dict incr shares $widest
}

# Order the flip-flops along a Hilbert curve over the die
set die [$block getDieArea]
set order 10
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1}]
set curve_index [dict create]
foreach inst $flops {
  lassign [centre $inst] x y
  set column [expr {int(($x - [$die xMin]) / $cell_size)}]
  set row [expr {int(($y - [$die yMin]) / $cell_size)}]
  dict set curve_index $inst [hilbert_index $order $column $row]
}

# Cut each domain's curve into chains whose lengths differ by at most one
set chains {}
dict for {domain members} $domains {
  set keyed {}
  foreach inst $members {
    lappend keyed [list [dict get $curve_index $inst] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set count [dict get $shares $domain]
  set base [expr {[llength $sorted] / $count}]
  set longer [expr {[llength $sorted] % $count}]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$base + ($i < $longer)}]
    lappend chains [list $domain [lrange $sorted $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# Give the chains to the port pairs from west to east
set in_port $::env(STITCH_IN_PORT)
set out_port $::env(STITCH_OUT_PORT)
set pairs {}
for {set i 0} {$i < $chain_count} {incr i} {
  set in_bterm [$block findBTerm "$in_port\[$i\]"]
  set out_bterm [$block findBTerm "$out_port\[$i\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan_stitch: no port $in_port\[$i\] or $out_port\[$i\]"
  }
  set middle [expr {([lindex [port_centre $in_bterm] 0] + [lindex [port_centre $out_bterm] 0]) / 2}]
  lappend pairs [list $i $middle]
}
set placed_chains {}
foreach chain $chains {
  set sum 0
  foreach inst [lindex $chain 1] {
    incr sum [lindex [centre $inst] 0]
  }
  lappend placed_chains [list $chain [expr {$sum / [llength [lindex $chain 1]]}]]
}
set placed_chains [lsort -integer -index 1 $placed_chains]
set pairs [lsort -integer -index 1 $pairs]
set assigned [dict create]
foreach pair $pairs placed $placed_chains {
  dict set assigned [lindex $pair 0] [lindex $placed 0]
}

# Find the first stages of the synchronizers
set first_stages 0
foreach inst $flops {
  incr first_stages [name_matches [$inst getName] $::env(STITCH_SYNC_FIRST)]
}
if {$first_stages == 0} {
  error "scan_stitch: no scan flip-flop matches $::env(STITCH_SYNC_FIRST)"
}
puts "scan_stitch: $first_stages first synchronizer stages kept from the chain ends"

# Turn each chain to its ports, shorten it, and end it away from a synchronizer's first stage
# A chain that ended on a first stage would give that stage a second, untimed load at the
# output port, which the crossing check rejects.
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [dict get $assigned $i] domain members
  set in_point [port_centre [$block findBTerm "$in_port\[$i\]"]]
  set out_point [port_centre [$block findBTerm "$out_port\[$i\]"]]
  set forward [expr {[distance $in_point [centre [lindex $members 0]]] \
    + [distance [centre [lindex $members end]] $out_point]}]
  set backward [expr {[distance $in_point [centre [lindex $members end]]] \
    + [distance [centre [lindex $members 0]] $out_point]}]
  if {$backward < $forward} {
    set members [lreverse $members]
  }
  set points [list [concat $in_point [list ""]]]
  foreach inst $members {
    lappend points [concat [centre $inst] [list $inst]]
  }
  lappend points [concat $out_point [list ""]]
  set members {}
  foreach point [lrange [shorten $points] 1 end-1] {
    lappend members [lindex $point 2]
  }
  set position [expr {[llength $members] - 1}]
  while {$position >= 0 && [name_matches [[lindex $members $position] getName] \
      $::env(STITCH_SYNC_FIRST)]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_stitch: chain $i holds only first synchronizer stages"
  }
  if {$position < [llength $members] - 1} {
    puts "scan_stitch: chain $i ends on [string map {\\ {}} [[lindex $members $position] getName]]\
      instead of [string map {\\ {}} [[lindex $members end] getName]]"
    set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
  }
  dict set assigned $i [list $domain $members]
}

# Tie every scan enable to its port
# An enable reached through buffers from the port stays on its buffer.
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set enable_nets [dict create [$enable getName] 1]
set moved 0
foreach inst $flops {
  set pin [$inst findITerm $enable_pin]
  set net [$pin getNet]
  if {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
    set source $net
    while {$source ne "NULL" && $source ne $enable} {
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set inputs {}
      if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
      set source [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    }
    if {$source eq $enable} {
      dict set enable_nets [$net getName] 1
    }
  }
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
    if {$net ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable
    incr moved
  }
}
puts "scan_stitch: $moved scan enables moved to $::env(SCAN_ENABLE_PORT)"

# Stitch each chain from its input port through the flip-flops to its output port
# The output ports are tied low in the RTL, through a port buffer each. The buffers are
# kept, their inputs taken from the tie, and a tie left without loads is removed.
set ties [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [dict get $assigned $i] domain members
  set in_bterm [$block findBTerm "$in_port\[$i\]"]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$in_port\[$i\]"]
    $in_bterm connect $net
  }

  # Chain the flip-flops
  foreach inst $members {
    set pin [$inst findITerm $data_pin]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set q [output_pin $inst]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # Take the output port buffer's input from the tie
  set out_net [[$block findBTerm "$out_port\[$i\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_stitch: $out_port\[$i\] has no driver"
  }
  set buffer [$driver getInst]
  set buffer_input {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffer_input $iterm
    }
  }
  if {[llength $buffer_input] != 1} {
    error "scan_stitch: $out_port\[$i\] is driven by [$buffer getName], not a port buffer"
  }
  set buffer_input [lindex $buffer_input 0]
  set tie_net [$buffer_input getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne $::env(TIE_CELL)} {
          error "scan_stitch: $out_port\[$i\] is driven from [$tie getName], not a tie"
        }
        dict set ties [$tie getName] $tie
      }
    }
    $buffer_input disconnect
  }
  $buffer_input connect $net
}

# Remove the ties that no longer drive anything
dict for {name tie} $ties {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
    puts "scan_stitch: removed the unused tie $name"
  }
}

# Walk every chain from its input port and compare it with the plan
set on_chain [dict create]
foreach inst $flops {
  dict set on_chain $inst 1
}
set visited [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [dict get $assigned $i] domain members
  set net [[$block findBTerm "$in_port\[$i\]"] getNet]
  set walked {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $data_pin && [dict exists $on_chain [$iterm getInst]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1 || [dict exists $visited $next]} {
      error "scan_stitch: chain $i branches or loops at [$net getName]"
    }
    dict set visited $next 1
    lappend walked $next
    set net [[output_pin $next] getNet]
  }
  if {$walked ne $members} {
    error "scan_stitch: chain $i walks [llength $walked] flip-flops, planned [llength $members]"
  }
  set out_net [[$block findBTerm "$out_port\[$i\]"] getNet]
  set reaches [expr {$out_net eq $net}]
  foreach load [$net getITerms] {
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $out_net} {
        set reaches 1
      }
    }
  }
  if {!$reaches} {
    error "scan_stitch: chain $i does not reach $out_port\[$i\]"
  }
}
if {[dict size $visited] != [llength $flops]} {
  error "scan_stitch: [dict size $visited] of [llength $flops] scan flip-flops on the chains"
}
puts "scan_stitch: walked $chain_count chains through [dict size $visited] flip-flops"

# Report the chains
file mkdir [file join $build reports]
set report [open [file join $build reports scan_chains.txt] w]
puts $report "# Scan chains of $::env(DESIGN), written by flow/scan_stitch.tcl"
puts $report [format "%-6s %-8s %7s %9s  %-s" chain domain length wire_um "first flip-flop, last flip-flop"]
set longest 0
set total_wire 0
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [dict get $assigned $i] domain members
  set wire [distance [port_centre [$block findBTerm "$in_port\[$i\]"]] [centre [lindex $members 0]]]
  for {set j 1} {$j < [llength $members]} {incr j} {
    incr wire [distance [centre [lindex $members [expr {$j - 1}]]] [centre [lindex $members $j]]]
  }
  incr wire [distance [centre [lindex $members end]] [port_centre [$block findBTerm "$out_port\[$i\]"]]]
  set wire_um [expr {round(double($wire) / $dbu)}]
  incr total_wire $wire_um
  set longest [expr {max($longest, [llength $members])}]
  set line [format "%-6d %-8s %7d %9d  %s, %s" $i $domain [llength $members] $wire_um \
    [string map {\\ {}} [[lindex $members 0] getName]] \
    [string map {\\ {}} [[lindex $members end] getName]]]
  puts $report $line
  puts "scan_stitch: $line"
}
puts $report ""
dict for {domain members} $domains {
  puts $report [format "# %-8s %5d flip-flops, %2d chains, through %s" $domain [llength $members] \
    [dict get $shares $domain] [dict get $multiplexers $domain]]
}
puts $report "# longest chain $longest, chain wire $total_wire um"
close $report
puts "scan_stitch: longest chain $longest, chain wire $total_wire um"

global_connect

write_db [file join $build scan_stitch.odb]
write_verilog [file join $build scan_stitch.v]
puts "scan_stitch: wrote [file join $build scan_stitch.odb] and [file join $build scan_stitch.v]"
