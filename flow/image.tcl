# Final layout of wpc as DEF for the picture

set build $::env(BUILD_DIR)
read_db [file join $build final.odb]
set block [ord::get_db_block]

# Drop the filler cells, which would cover the placement
set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(ROUTE_FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# Keep the wires of the clock nets only, so the picture shows the trees over the placement
set clock_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  } else {
    odb::dbWire_destroy $wire
  }
}
if {$clock_nets == 0} {
  error "image: no routed clock net in the final database"
}
puts "image: $fillers filler cells left out, wires of $clock_nets clock nets kept"

file mkdir [file join $build images]
write_def [file join $build images layout.def]
