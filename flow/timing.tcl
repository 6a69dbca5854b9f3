# Timing and congestion of wpc at placement

set build $::env(BUILD_DIR)
set reports [file join $build reports]
read_db [file join $build detail_place.odb]
source flow/libraries.tcl
source flow/constraints.tcl
source $::env(RC_TCL)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
foreach layer {met1 met2 met3 met4} adjustment $::env(PLACE_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Report the worst setup slack of each clock
proc report_clocks {label} {
  upvar reports reports
  set channel [open [file join $reports timing_$label.txt] w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      set line [format "%-8s period %7.3f ns  no paths" $name $period]
    } else {
      set slack [get_property [lindex $paths 0] slack]
      set line [format "%-8s period %7.3f ns  worst setup slack %7.3f ns (%5.1f%%)" \
        $name $period $slack [expr {100.0 * $slack / $period}]]
    }
    puts "timing ($label, $::env(SLOW_CORNER)): $line"
    puts $channel $line
  }
  close $channel
}

# Timing with wires estimated from placement
estimate_parasitics -placement
report_clocks placement
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 3 > [file join $reports timing.rpt]
report_checks -path_delay min -group_path_count 1 -digits 3 >> [file join $reports timing.rpt]
report_tns -digits 3 >> [file join $reports timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> [file join $reports timing.rpt]

# Congestion from global routing
# The clock nets are left out, because they are still ideal before the trees are built, and
# with their 2,000 pins each the router's overflow passes stopped on GRT-0229.
global_route -allow_congestion -verbose -skip_large_fanout_nets $::env(TIMING_ROUTE_FANOUT) \
  -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing
report_clocks global_route
report_checks -path_delay max -group_path_count 3 -digits 3 \
  > [file join $reports timing_global_route.rpt]

# Density
report_design_area
