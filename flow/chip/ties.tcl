# Shared tie cells at the SRAM pins

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc tie_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Side of a macro that a pin stands on, and the pin's place along that side
proc pin_place {macro iterm} {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
                 west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  return [list $side [expr {$side in {south north} ? $x : $y}]]
}

puts "ties: [tie_count] tie cells before"

# Find the SRAM pins that a tie cell drives
set tied {}
set old_nets {}
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    lassign [pin_place $macro $iterm] side position
    dict lappend tied [list $macro $side [$master getName] [[$driver getMTerm] getName]] [list $position $iterm]
    if {[lsearch -exact $old_nets $net] < 0} {
      lappend old_nets $net
    }
  }
}
set pin_count [tcl::mathop::+ 0 {*}[lmap pins [dict values $tied] {llength $pins}]]
puts "ties: $pin_count SRAM pins on [llength $old_nets] tie nets"

# Take the SRAM pins off, and drop the tie cells and nets left without readers
# Reset synchronizers and other logic share these constants, so a net that still has readers stays.
dict for {key pins} $tied {
  foreach entry $pins {
    [lindex $entry 1] disconnect
  }
}
foreach net $old_nets {
  remove_dangling $net
}

# Give each run of pins along a side one tie cell, up to the fanout and within the span
# The cells are left to placement, which pulls each to its pins. Repair would split them again, one tie cell to a
# pin, so they are kept from it.
set made 0
set widest 0
foreach key [dict keys $tied] {
  lassign $key macro side master_name pin_name
  set master [$db findMaster $master_name]
  set value [expr {[string match *tiehi $master_name] ? "high" : "low"}]
  set prefix tie_[string map {\\ {} / _} [file dirname [$macro getName]]]_$value
  set limit [expr {[[$macro getMaster] getName] in $tie_single_masters ? 1 : $tie_fanout}]
  set group {}
  foreach entry [lsort -integer -index 0 [dict get $tied $key]] {
    lassign $entry position iterm
    if {[llength $group] == $limit || ([llength $group] > 0 && $position - $first > $tie_span * $units)} {
      set group {}
    }
    if {[llength $group] == 0} {
      set first $position
      set net [odb::dbNet_create $block ${prefix}_net_$made]
      set tie [odb::dbInst_create $block $master ${prefix}_$made]
      [$tie findITerm $pin_name] connect $net
      $tie setDoNotTouch 1
      incr made
    }
    $iterm connect $net
    lappend group $iterm
    set widest [expr {max($widest, $position - $first)}]
  }
}
puts [format "ties: %d shared tie cells for %d macro sides, at most %d pins and %.1f um along the edge each" \
  $made [llength [lsort -unique [lmap key [dict keys $tied] {lrange $key 0 1}]]] $tie_fanout [microns $widest]]
puts "ties: one tie cell a pin on [join $tie_single_masters {, }]"
puts "ties: [tie_count] tie cells after"
