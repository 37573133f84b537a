# Metal revision pairs

# Put each bit's tie-low and tie-high cells side by side where placement put the connected one, and fix them
# The open cell has no net, so placement alone would leave it anywhere; a metal-only change needs it at hand.
set pairs 0
set fixed_cells [lmap cell [$block getInsts] {
  expr {[$cell getPlacementStatus] in {FIRM LOCKED COVER} && ![[$cell getMaster] isBlock] && ![[$cell getMaster] isPad] ? $cell : [continue]}
}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *u_metal_bit/u_low $name]} {
    continue
  }
  set partner [$block findInst [string map {u_low u_high} [$inst getName]]]
  if {$partner eq "NULL"} {
    error "place: no tie-high cell beside $name"
  }

  # Take the connected cell's place, then the next site to the east for the other one
  set connected [expr {[[$inst findITerm L_LO] getNet] ne "NULL" ? $inst : $partner}]
  lassign [instance_center $connected] x y
  place_on_row $inst $x $y
  set row_x [lindex [$inst getLocation] 0]
  set row_y [lindex [$inst getLocation] 1]
  set width [expr {[[$inst getMaster] getWidth] + [[$partner getMaster] getWidth]}]

  # Step east past fixed cells already there, spare groups and earlier pairs among them
  for {set step 0} {$step < 40} {incr step} {
    set clear 1
    foreach other $fixed_cells {
      set box [$other getBBox]
      if {$row_x < [$box xMax] && $row_x + $width > [$box xMin] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
        set clear 0
        set row_x [$box xMax]
        break
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    error "place: no free place for the metal revision pair of $name"
  }
  $inst setLocation $row_x $row_y
  $partner setOrient [$inst getOrient]
  $partner setLocation [expr {$row_x + [[$inst getMaster] getWidth]}] $row_y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$row_x < [$box xMax] && $row_x + $width > [$box xMin] && $row_y >= [$box yMin] &&
        $row_y < [$box yMax]} {
      error "place: the metal revision pair of $name lands under a placement blockage"
    }
  }
  $inst setPlacementStatus FIRM
  $partner setPlacementStatus FIRM
  lappend fixed_cells $inst $partner
  incr pairs
}
if {$pairs != $metal_bits} {
  error "place: $pairs metal revision pairs, expected $metal_bits"
}
puts "place: $pairs metal revision pairs fixed side by side"
