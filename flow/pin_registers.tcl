# SRAM read registers at the pins

# The read data of both macro ports is valid only after the falling edge, so each dout pin's
# register, and the bypass multiplexer ahead of a lookup register, is moved just outside the
# macro's halo across from its pin. Left where global placement put them, beside their
# fanout, these registers met setup only while the SRAM clock ran one stage ahead of the
# flip-flops (runs 019 and 030).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round(($::env(FLOOR_MACRO_HALO) + 1) * $dbu)}]

# A span other than 0 leaves a register within that many um of its place beside the pin, on
# the line back to where global placement put it, and one that stood nearer where it was.
set span [expr {$::env(STITCH_READ_REGISTER_SPAN) * $dbu}]

proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take the register that a pin feeds, directly or through one multiplexer
proc pin_cells {net} {
  set loads [data_loads $net]
  if {[llength $loads] != 1} {
    return {}
  }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set next [data_loads [$iterm getNet]]
      if {[llength $next] == 1 && [[[[lindex $next 0] getInst] getMaster] isSequential]} {
        return [list $inst [[lindex $next 0] getInst]]
      }
    }
  }
  return {}
}

set moved_cells 0
set read_pins 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match $::env(STITCH_READ_REGISTER_PINS) [[$iterm getMTerm] getName]] ||
        [$iterm getNet] eq "NULL"} continue
    incr read_pins
    set cells [pin_cells [$iterm getNet]]
    if {[llength $cells] == 0} {
      error "pin_registers: [$macro getName]/[[$iterm getMTerm] getName] feeds no register"
    }

    # Stand across the nearest macro edge, the multiplexer first and the register behind it
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "pin_registers: [$macro getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set below [expr {$y - [$box yMin] <= [$box yMax] - $y}]
    set offset $gap
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      set cell_x [expr {$x - $width / 2}]
      set cell_y [expr {$below ? [$box yMin] - $offset - $height : [$box yMax] + $offset}]
      if {$span > 0} {
        lassign [$cell getLocation] placed_x placed_y
        set distance [expr {abs($placed_x - $cell_x) + abs($placed_y - $cell_y)}]
        if {$distance <= $span} {
          continue
        }
        set cell_x [expr {round($cell_x + ($placed_x - $cell_x) * $span / $distance)}]
        set cell_y [expr {round($cell_y + ($placed_y - $cell_y) * $span / $distance)}]
      }
      $cell setLocation $cell_x $cell_y
      set offset [expr {$offset + $height}]
      incr moved_cells
    }
  }
}
puts "pin_registers: $moved_cells cells moved beside $read_pins SRAM read data pins"
