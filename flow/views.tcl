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

set design [setting DESIGN]
set database [existing [setting VIEWS_ODB] database]
set folder [setting VIEWS_DIR]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
file mkdir $folder

puts "views: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Rectangles that cover a box less some holes, in slabs between the holes' edges
proc cover {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    if {$bottom < $y0 || $top > $y1} continue
    set spans {}
    foreach hole $holes {
      if {[lindex $hole 1] < $top && [lindex $hole 3] > $bottom} {
        lappend spans [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        lappend pieces [list $x $bottom [lindex $span 0] $top]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $x1} {
      lappend pieces [list $x $bottom $x1 $top]
    }
  }
  return $pieces
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc coordinates {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$corner eq ""} {
  # Find the notch
  # The notch is a hard placement blockage that the block also keeps free of wires on every
  # routing layer, so the abstract leaves it open for the read front end. Its faces toward
  # the block stay obstructed for one row height, because the rails and wells of the row
  # beside it reach a little way into it.
  set die [coordinates [$block getDieArea]]
  set border [[[lindex [$block getRows] 0] getSite] getHeight]
  set holes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set notch [coordinates [$blockage getBBox]]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getName] eq "li1"} continue
      set kept 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [coordinates $box] eq $notch} {
          set kept 1
        }
      }
      if {!$kept} {
        error "views: the hard blockage at $notch has no obstruction on [$layer getName]"
      }
    }
    set hole {}
    foreach side $notch edge $die direction {1 1 -1 -1} {
      lappend hole [expr {$side == $edge ? $side : $side + $direction * $border}]
    }
    lappend holes $hole
  }
  puts "views: open in the abstract [lmap value [join $holes] {expr {$value / double($dbu)}}] um"

  # Check that no supply wire or pin reaches past the border
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        foreach hole $holes {
          if {[overlaps [coordinates $box] $hole]} {
            error "views: a [$net getName] wire reaches into the notch at [coordinates $box]"
          }
        }
      }
    }
  }
  foreach terminal [$block getBTerms] {
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        foreach hole $holes {
          if {[overlaps [coordinates $box] $hole]} {
            error "views: pin [$terminal getName] lies in the notch"
          }
        }
      }
    }
  }

  # Abstract
  # Obstruct every layer up to the top signal layer over the die less the notch. The layers
  # above carry only supply straps, which the pins already show, so the chip can route
  # between them.
  set abstract [file join $folder $design.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  set top_signal_layer [$tech findLayer [lindex [split [setting PLACE_SIGNAL_LAYERS] -] end]]
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> written]} {
    error "views: $abstract has no obstructions"
  }
  set obstructions "\n  OBS\n"
  foreach {statement name} [regexp -all -inline {LAYER (\S+) ;} $written] {
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] > [$top_signal_layer getRoutingLevel]} continue
    append obstructions "    LAYER $name ;\n"
    foreach piece [cover $die $holes] {
      append obstructions "      RECT [join [lmap value $piece {expr {$value / double($dbu)}}]] ;\n"
    }
  }
  append obstructions "  END\n"
  regsub {\n  OBS\n.*?\n  END\n} $text $obstructions text
  set channel [open $abstract w]
  puts -nonewline $channel $text
  close $channel
  puts "views: wrote $abstract ([regexp -all {\n  PIN } $text] pins)"

  # Netlist
  # Leave out the cells without signal pins (taps, fill, decap).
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
  exit
}

# Libraries of the corner
# The SRAM has a typical view only, which every corner reads. The SDC derates it by 10%.
set library [existing [file join [setting CELL_LIB_DIR] sky130_fd_sc_hd__$corner.lib] Liberty]
read_liberty $library
read_liberty [existing [setting SRAM_LIB] Liberty]

# Constraints
# Read them without the port drivers, because write_timing_model would count a driver's
# delay into every arc, and the chip's own drivers take its place.
set constraints [existing constraints/${design}_func.sdc constraints]
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $constraints
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "views: read $constraints with clocks [lmap clock [all_clocks] {get_name $clock}]"

# Parasitics
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  set parasitics [existing $::env(VIEWS_SPEF) SPEF]
} else {
  # Extract with the kit's rules for the corner's wire and via resistance
  set rc [dict get {ss max tt nom ff min} [lindex [split $corner _] 0]]
  set kit [setting PDK_ROOT]
  set rules [existing $kit/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre "RC rules"]
  set vias [existing $kit/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$rc.tlef \
    "technology LEF"]

  # Take the via resistance from the kit's technology LEF of that corner
  # The flow's technology LEF has none, and the database holds the kilohm figures of
  # set_layer_rc, which the extractor would read as ohms.
  set channel [open $vias]
  set layer ""
  foreach line [split [read $channel] \n] {
    regexp {^LAYER (\w+)} $line -> layer
    if {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]
        && [[$tech findLayer $layer] getType] eq "CUT"} {
      [$tech findLayer $layer] setResistance $ohms
      puts "views: $layer $ohms ohm a cut"
    }
  }
  close $channel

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
  set parasitics [file join $folder ${design}_$corner.spef]
  write_spef $parasitics
  puts "views: wrote $parasitics"
}
read_spef $parasitics
report_parasitic_annotation

# Timing model
set model [file join $folder ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "views: wrote $model"
