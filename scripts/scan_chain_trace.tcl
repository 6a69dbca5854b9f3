# Scan chain trace of a netlist

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts "scan_shift: FAIL, usage: tclsh scan_chain_trace.tcl NETLIST REPORT ORDER \[REFERENCE_ORDER\]"
  exit 1
}
lassign $argv netlist report order reference

set failures 0
proc complain {message} {
  global failures
  puts "scan_shift: $message"
  incr failures
}

# Read the cell pins and their nets
# Bus pins belong to the SRAM macros only, and no chain runs through a macro.
puts "scan_shift: tracing the chains of $netlist"
set file [open $netlist r]
set text [read $file]
close $file
set output_pins {X Y Q Q_N HI LO COUT SUM GCLK Z}
set chain_count 0
set flops {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*$} $statement -> msb]} {
    set chain_count [expr {$msb + 1}]
    continue
  }
  if {![regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  set master($name) $cell
  set inputs($name) {}
  set outputs($name) {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s(){},]+)\s*\)} $body] {
    if {$pin in $output_pins} {
      lappend outputs($name) $net
      if {$pin eq "Q"} {
        set q_net($name) $net
      }
    } else {
      lappend inputs($name) $net
      lappend loads($net) [list $name $pin]
      if {$pin eq "SCD"} {
        lappend flops $name
        set scan_data($name) $net
      }
    }
  }
}
unset text
if {$chain_count == 0} {
  puts "scan_shift: FAIL, no scan_in bus in $netlist"
  exit 1
}
puts "scan_shift: [array size master] cells, [llength $flops] scan flip-flops, $chain_count chains"

# Find what a net reaches through single-input cells
# Inverters and other single-input cells are followed too, so that the check below can name
# them. Each result is the scan data input or output port found, with the cells on its path.
proc successors {start} {
  global loads inputs outputs scan_data
  set queue [list [list $start {}]]
  set seen [dict create $start 1]
  set found {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net path
    if {[string match {scan_out\[*\]} $net]} {
      lappend found [list $net $path]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load cell pin
      if {$pin eq "SCD"} {
        lappend found [list $cell $path]
      } elseif {![info exists scan_data($cell)] && [llength $inputs($cell)] == 1 \
          && [llength $outputs($cell)] == 1} {
        set out [lindex $outputs($cell) 0]
        if {![dict exists $seen $out]} {
          dict set seen $out 1
          lappend queue [list $out [concat $path [list $cell]]]
        }
      }
    }
  }
  return $found
}

# Walk every chain from its input port to its output port
# Only buffers and delay cells may sit between a Q and the next SCD.
set allowed {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set lines {}
set on_chain [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  set net "scan_in\[$i\]"
  set members {}
  set inserted [dict create]
  set previous "scan_in\[$i\]"
  while 1 {
    set found [successors $net]
    if {[llength $found] != 1} {
      complain "chain $i breaks after [llength $members] flip-flops, net $net reaches\
        [llength $found] scan inputs or ports ([join [lmap item $found {lindex $item 0}] {, }])"
      break
    }
    lassign [lindex $found 0] target path
    foreach cell $path {
      lappend lines "$i - $cell $master($cell)"
      if {![regexp $allowed $master($cell)]} {
        complain "chain $i has $master($cell) $cell between $previous and $target"
      }
      dict incr inserted [string map {sky130_fd_sc_hd__ {}} $master($cell)]
    }
    if {$target eq "scan_out\[$i\]"} {
      break
    }
    if {[string match scan_out* $target]} {
      complain "chain $i ends on $target after [llength $members] flip-flops"
      break
    }
    if {[dict exists $on_chain $target]} {
      complain "chain $i loops back to $target"
      break
    }
    if {![info exists q_net($target)]} {
      complain "chain $i stops at $target, which has no Q"
      break
    }
    dict set on_chain $target $i
    lappend members $target
    lappend lines "$i [llength $members] $target $master($target)"
    set net $q_net($target)
    set previous $target
  }
  set chain($i) $members
  set summary [join [lmap cell [lsort [dict keys $inserted]] {
    expr {"[dict get $inserted $cell] $cell"}
  }] {, }]
  puts [format "scan_shift: chain %2d traced, %d flip-flops, path cells %d%s" $i \
    [llength $members] [tcl::mathop::+ 0 {*}[dict values $inserted]] \
    [expr {$summary eq "" ? "" : " ($summary)"}]]
}
if {[dict size $on_chain] != [llength $flops]} {
  complain "[dict size $on_chain] of [llength $flops] scan flip-flops on the chains"
}

# Write the traced order
set file [open $order w]
puts $file "# Scan chains of $netlist: chain, position or - for a cell between flip-flops, instance, cell"
puts $file [join $lines \n]
close $file
puts "scan_shift: wrote $order"

# Compare with the chain report
set reported 0
set file [open $report r]
foreach line [split [read $file] \n] {
  if {![regexp {^(\d+)\s+\S+\s+(\d+)\s+\d+\s+(\S+), (\S+)$} $line -> i length first last]} {
    continue
  }
  incr reported
  if {![info exists chain($i)]} {
    complain "chain $i of $report is not in the netlist"
    continue
  }
  if {[llength $chain($i)] != $length} {
    complain "chain $i has [llength $chain($i)] flip-flops, $report gives $length"
  }
  if {[lindex $chain($i) 0] ne $first || [lindex $chain($i) end] ne $last} {
    complain "chain $i runs from [lindex $chain($i) 0] to [lindex $chain($i) end],\
      $report gives $first to $last"
  }
}
close $file
if {$reported != $chain_count} {
  complain "$reported chains in $report, $chain_count in the netlist"
} else {
  puts "scan_shift: lengths and end flip-flops agree with $report"
}

# Compare with the reference order, flip-flop by flip-flop
if {$reference ne ""} {
  set file [open $reference r]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) (\d+) (\S+) } $line -> i position name]} {
      lappend expected($i) $name
    }
  }
  close $file
  for {set i 0} {$i < $chain_count} {incr i} {
    if {![info exists expected($i)]} {
      complain "chain $i is not in $reference"
      continue
    }
    if {$chain($i) eq $expected($i)} {
      continue
    }
    if {[llength $chain($i)] != [llength $expected($i)]} {
      complain "chain $i has [llength $chain($i)] flip-flops, $reference gives [llength $expected($i)]"
      continue
    }
    set position 0
    while {[lindex $chain($i) $position] eq [lindex $expected($i) $position]} {
      incr position
    }
    complain "chain $i holds [lindex $chain($i) $position] at position [expr {$position + 1}],\
      $reference gives [lindex $expected($i) $position]"
  }
  if {[array size expected] != $chain_count} {
    complain "[array size expected] chains in $reference, $chain_count in the netlist"
  }
  if {$failures == 0} {
    puts "scan_shift: every chain keeps the order of $reference"
  }
}

if {$failures > 0} {
  puts "scan_shift: FAIL, chains of $netlist differ in $failures places"
  exit 1
}
puts "scan_shift: chains of $netlist traced"
