# Legalization beside the notch

# Legalize with a strip of sites along the notch's west and north faces blocked
# A cell that abuts the notch has pins within a spacing of the notch's routing obstruction,
# and the router left met1 spacing markers there. The strips are removed again after each
# legalization, because the fixed taps at the row ends lie in them.
proc legalize {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set keepout [expr {round($::env(LEGAL_NOTCH_KEEPOUT) * $dbu)}]
  set die [$block getDieArea]
  set notch ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met2" && [$box xMax] == [$die xMax] \
        && [$box yMin] == [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "legalize: no met2 obstruction marks the notch"
  }
  set strips [list \
    [odb::dbBlockage_create $block [expr {[$notch xMin] - $keepout}] [$notch yMin] \
      [$notch xMin] [expr {[$notch yMax] + $keepout}]] \
    [odb::dbBlockage_create $block [$notch xMin] [$notch yMax] [$notch xMax] \
      [expr {[$notch yMax] + $keepout}]]]
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
  foreach strip $strips {
    odb::dbBlockage_destroy $strip
  }
}
