# Gate a placed stage

set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set gate_path $::env(RESULTS_DIR)/reports/$::env(STAGE).gate.rpt
set gate [open $gate_path w]
set failures 0

proc gate_result {name missed detail} {
  upvar gate gate failures failures
  set state [expr {$missed ? "fail" : "pass"}]
  if {$missed} {
    incr failures
  }
  puts $gate "$state $name: $detail"
  puts "gate: $state $name: $detail"
}

# Constraints that match nothing
set unmatched [lsearch -all -inline -regexp [split $sdc_messages \n] {STA-036[3-6]|STA-0471}]
gate_result constraints [expr {[llength $unmatched] > 0}] \
  [expr {[llength $unmatched] > 0 ? [join $unmatched "; "] : "every constraint matches"}]

# Unconstrained endpoints
# A port that a clock is defined on carries that clock, not data; the sign-off timer does not count it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable setup_messages {check_setup -unconstrained_endpoints -verbose}
set open_ends {}
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [lsearch -exact $clock_ports $name] < 0} {
    lappend open_ends $name
  }
}
gate_result endpoints [expr {[llength $open_ends] > 0}] \
  "[llength $open_ends] unconstrained endpoints [lrange $open_ends 0 9], clock ports aside"

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
gate_result macros [expr {[llength $faults] > 0}] \
  [expr {[llength $faults] > 0 ? [join $faults "; "] : "[llength $macros] macros fixed, inside the core and apart"}]

# Supplies: every supply pin on a net, every supply net whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate_result supply_pins [expr {[llength $loose] > 0}] \
  [expr {[llength $loose] > 0 ? "[llength $loose] unconnected, such as [lrange $loose 0 4]" : "every supply pin is connected"}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set broken [catch {check_power_grid -net [$net getName] -error_file $::env(RESULTS_DIR)/reports/grid_[$net getName].rpt} message]
  gate_result grid_[$net getName] $broken [expr {$broken ? $message : "all shapes connected to the net's ports"}]
}

close $gate
puts "gate: $failures failures, see $gate_path"
