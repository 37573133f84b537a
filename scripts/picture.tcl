# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

# Show cells, macros and blockages; a routed picture shows the signal wires too, and the power grid only
# where PICTURE_POWER is set
set hidden {Rows/CoreSite Misc/Instances/Names Misc/Instances/Pins}
if {![info exists ::env(PICTURE_POWER)]} {
  lappend hidden Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2
}
if {![info exists ::env(PICTURE_ROUTED)]} {
  lappend hidden {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} Layers/Metal5
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# A part of the die only
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
  lassign $::env(PICTURE_AREA) x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
}
save_image -resolution [expr {$width / $::env(PICTURE_PIXELS)}] {*}$area {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
