# Port timing of the flat block for the hand-off checks

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ports: the environment variable $name is not set"
  }
  return $::env($name)
}

proc existing {path what} {
  if {![file isfile $path]} {
    error "ports: $what $path not found"
  }
  return $path
}

set corner [setting PORTS_CORNER]
set kind [setting PORTS_KIND]
set constraints [existing [setting PORTS_SDC] constraints]
set output [setting PORTS_OUT]
file mkdir [file dirname $output]

# Read the layout of the corner
read_liberty [existing [file join [setting CELL_LIB_DIR] sky130_fd_sc_hd__$corner.lib] Liberty]
read_liberty [existing [setting SRAM_LIB] Liberty]
puts "ports: reading [setting PORTS_ODB]"
read_db [existing [setting PORTS_ODB] database]
read_spef [existing [setting PORTS_SPEF] SPEF]
set ::clock_tree_built 1

# Slack of every port
# The worst setup and hold slack over the paths that start or end at the port, by its
# transition, as the constraints give them. A clock port, a port held by case analysis and
# a port that nothing reads are listed without slack, because the timer's figure at such a
# vertex belongs to no port path.
proc role {port} {
  set pin [sta::get_port_pin_error port [get_ports $port]]
  if {[sta::is_clock $pin]} {
    return clock
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $port]]] == 0} {
    return unconnected
  }
  return data
}

if {$kind eq "slacks"} {
  puts "ports: reading $constraints"
  read_sdc $constraints
  set channel [open $output w]
  puts $channel "port\tdirection\trole\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
  set count 0
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set role [role $port]
    set row [list $port $direction $role]
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend row [expr {$role eq "data" ? [get_property $object slack_${side}_$edge] : "INF"}]
      }
    }
    puts $channel [join $row \t]
    incr count
  }
  close $channel
  puts "ports: wrote $count port slacks to $output"
  puts [format "ports: worst slack max %.3f ns, min %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  exit
}

if {$kind ne "arcs"} {
  error "ports: unknown kind $kind"
}

# Arcs of the budgeted ports
# Read the block's own constraints without its drivers and port delays, at the slews that
# the drivers give, note which clock each budget counts from and the output load, and time
# each budgeted port from a zero delay at its clock's edge.
set budgets {}
set loads {}
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename ::$command ::ports_$command
}
proc ::set_input_delay {args} {
  set at [lsearch -exact $args -clock]
  foreach port [lindex $args end] {
    lappend ::budgets [get_full_name $port] [lindex $args [expr {$at + 1}]]
  }
}
proc ::set_output_delay {args} {
  ::set_input_delay {*}$args
}
proc ::set_driving_cell {args} {}
proc ::set_load {args} {
  lappend ::loads [lindex $args end-1]
  ::ports_set_load {*}$args
}
puts "ports: reading $constraints without drivers and port delays"
read_sdc $constraints
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename ::$command {}
  rename ::ports_$command ::$command
}
read_sdc [existing [setting PORTS_SLEWS] "input slews"]
set load [lsort -unique $loads]
if {[llength $load] != 1} {
  error "ports: expected one output load, found [llength $load]"
}
set budgeted [dict create {*}$budgets]
puts "ports: [dict size $budgeted] budgeted ports, output load $load"
dict for {port clock} $budgeted {
  if {[role $port] ne "data"} {
    puts "ports: $port is [role $port], no arc expected"
    dict unset budgeted $port
    continue
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Read each arc off the worst path end
# Setup is the data delay less the capture latency plus the register's setup time, hold is
# the capture latency less the data delay plus the hold time, and clock to output is the
# arrival at the port from the launch edge.
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}
set channel [open $output w]
puts $channel "load\t$load"
puts $channel "port\tdirection\tclock\tsetup_rise\tsetup_fall\thold_rise\thold_fall\toutput_rise\toutput_fall"
set count 0
dict for {port clock} $budgeted {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set row [list $port $direction $clock]
  if {$direction eq "input"} {
    foreach side {max min} {
      foreach edge {rise fall} {
        set end [worst -${edge}_from $object -path_delay $side]
        if {$end eq ""} {
          lappend row ""
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set figure [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        lappend row [format %.6f [expr {$figure * 1e9}]]
      }
    }
    lappend row "" ""
  } else {
    lappend row "" "" "" ""
    foreach edge {rise fall} {
      set end [worst -${edge}_to $object -path_delay max]
      lappend row [expr {$end eq "" ? "" : [format %.6f [expr {[$end data_arrival_time] * 1e9}]]}]
    }
  }
  puts $channel [join $row \t]
  incr count
  if {$count % 50 == 0} {
    puts "ports: $count of [dict size $budgeted] ports"
  }
}
close $channel
puts "ports: wrote the arcs of $count ports to $output"
