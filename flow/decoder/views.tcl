# Partition views for the chip

# Views of the routed block time its tree on its extracted wires; those of the placed block have ideal clocks
set ::clock_tree_built [info exists ::env(VIEW_SPEF)]

# Write the arcs underated, since the level above derates them itself
set ::timing_derate 0
source $::env(FLOW_DIR)/common/open.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Time this corner alone, so that its view holds its own clock-to-output
if {$::clock_tree_built} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# Write the abstract once, from the slow session, with every signal layer closed over the block
if {$corner eq "slow"} {
  set lef_path $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  # Open TopMetal1 where the supply pins run, so that the chip's TopMetal2 straps can land on them
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set clearance [expr {double([$layer getSpacing]) / $units}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend spans [list [expr {double([$box xMin]) / $units - $clearance}] [expr {double([$box xMax]) / $units + $clearance}]]
        }
      }
    }
  }
  set width [expr {double([$die xMax]) / $units}]
  set height [expr {double([$die yMax]) / $units}]
  set rects {}
  set x 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" $x $low $height]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < $width} {
    lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" $x $width $height]
  }
  set file [open $lef_path]
  set text [read $file]
  close $file
  set pattern {(    LAYER TopMetal1 ;\n)     RECT  [^\n]*\n(  END\nEND )}
  if {![regsub $pattern $text "\\1[join $rects \n]\n\\2" text]} {
    error "views: no TopMetal1 obstruction to open in $lef_path"
  }
  set file [open $lef_path w]
  puts -nonewline $file $text
  close $file
  puts "views: TopMetal1 open over [llength $spans] supply straps"
}
