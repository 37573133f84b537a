# Stand-alone hand-off constraints

set step $::env(HANDOFF_STEP)
set sdc_path $::env(HANDOFF_SDC)
set out_path $::env(HANDOFF_OUT)
set figures_path $::env(HANDOFF_FIGURES)
set label "[file tail $out_path] at $::env(HANDOFF_CORNER)"
set tolerance 0.001

proc fail {message} {
  puts "handoff-sdc: FAIL $::label: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# Read one corner of the routed level
foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc_path] {
  require_file $path
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_TOP)]} {
  fail "cannot link $::env(HANDOFF_TOP)"
}
read_spef $::env(HANDOFF_SPEF)

# Worst slack of the level and of each port, setup and hold
proc slack_figures {} {
  set figures [dict create worst_max [worst_slack -max] worst_min [worst_slack -min]]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set figures "[get_full_name $port] max" [get_property $port slack_max]
    dict set figures "[get_full_name $port] min" [get_property $port slack_min]
  }
  return $figures
}

proc shown {value} {
  if {[string is double -strict $value]} {
    return [format %+.4f $value]
  }
  return $value
}

proc same_time {first second} {
  if {$first eq "INF" || $second eq "INF"} {
    return [expr {$first eq $second}]
  }
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return 0
  }
  return [expr {abs($first - $second) <= $::tolerance}]
}

if {$step eq "write"} {
  # Time the project's constraints behind the built tree, as the layout stages do
  set ::clock_tree_built 1
  read_sdc $sdc_path
  set_propagated_clock [all_clocks]

  # Read the wires again, because the helper times the design halfway through the constraints and the timer
  # keeps the wire models that it reduced then, without the later set_load and set_driving_cell
  read_spef $::env(HANDOFF_SPEF)
  set figures [slack_figures]

  # Resolve each reference clock pin that the helper chose into its early and late arrival at this corner
  set arrivals {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin_name
    set pin $::clock_arrival::chosen($key)
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at $pin_name"
    }
    dict set arrivals $clock [list $pin_name $early $late]
  }

  # The test target shifts every resolved arrival, and the check must then fail
  set shift 0.0
  if {[info exists ::env(HANDOFF_ARRIVAL_SHIFT)]} {
    set shift $::env(HANDOFF_ARRIVAL_SHIFT)
  }

  # Rewrite the constraints without the helper
  set file [open $sdc_path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set written {}
  set references {}
  set delays 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      if {$sourced ne "/opt/signoff/sdc.tcl"} {
        fail "sources $sourced, which the hand-off leaves out"
      }
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $arrivals $clock]} {
        fail "at_mean_arrival $clock resolved to no reference pin, so the clock has no tree here"
      }
      lassign [dict get $arrivals $clock] pin_name early late
      dict set references $variable [list $clock [expr {$early + $shift}] [expr {$late + $shift}]]
      lappend written "# Each port delay below counts from the $clock port and includes the tree's arrival at" \
        "# $pin_name, [format %.4f [expr {$late + $shift}]] ns late for -max and [format %.4f [expr {$early + $shift}]] ns early for -min." \
        "# The clock must be propagated for these figures to hold." \
        "set_propagated_clock \[get_clocks $clock\]"
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} $line -> \
           indent command variable side delay rest]} {
      if {![dict exists $references $variable] || ![string is double -strict $delay]} {
        fail "cannot resolve: $line"
      }
      lassign [dict get $references $variable] clock early late
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend written "$indent$command -clock $clock $side [format %.4f $value] $rest"
      incr delays
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}} $line]} {
      fail "cannot resolve: $line"
    }
    lappend written $line
  }
  if {[dict size $references] && !$delays} {
    fail "the reference pin is resolved, but no port delay uses it"
  }
  if {[dict size $arrivals] != [dict size $references]} {
    fail "the helper chose [dict size $arrivals] reference pins, the rewrite used [dict size $references]"
  }

  # Head the file with its title and where it came from
  set title [lindex $lines 0]
  if {[dict size $references]} {
    set head [list "$title, $::env(HANDOFF_CORNER) corner, stand-alone" \
      "# Generated by make $::env(HANDOFF_TARGET) from $sdc_path and the routed layout" \
      "# $::env(HANDOFF_NETLIST) with $::env(HANDOFF_SPEF). It sources no other file."]
  } else {
    set head [list "$title, stand-alone" \
      "# Generated by make $::env(HANDOFF_TARGET) from $sdc_path without its source line, since it uses no" \
      "# procedure of the sourced file. It holds for every corner and sources no other file."]
  }
  set written [concat $head $written]

  file mkdir [file dirname $out_path]
  set file [open $out_path w]
  puts $file [join $written \n]
  close $file
  set file [open $figures_path w]
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
  dict for {clock reference} $arrivals {
    lassign $reference pin_name early late
    puts "handoff-sdc: $label: $clock arrival at $pin_name early $early late $late ns"
  }
  puts "handoff-sdc: $label: wrote $delays port delays, project constraints worst setup [shown [dict get $figures worst_max]] hold [shown [dict get $figures worst_min]] ns"
  exit 0
}

if {$step ne "check"} {
  fail "HANDOFF_STEP is $step, not write or check"
}

# Time the stand-alone file in this fresh session and compare with the project's figures
require_file $out_path
require_file $figures_path
set file [open $out_path]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  fail "$out_path still sources a file"
}
read_sdc $out_path
set_propagated_clock [all_clocks]
set figures [slack_figures]
set file [open $figures_path]
set expected {}
foreach line [split [string trimright [read $file] \n] \n] {
  dict set expected {*}$line
}
close $file

puts "handoff-sdc: $label: worst setup [shown [dict get $expected worst_max]] ns with the project's constraints, [shown [dict get $figures worst_max]] ns stand-alone"
puts "handoff-sdc: $label: worst hold [shown [dict get $expected worst_min]] ns with the project's constraints, [shown [dict get $figures worst_min]] ns stand-alone"
if {[dict size $expected] != [dict size $figures]} {
  fail "[dict size $figures] figures stand-alone, [dict size $expected] with the project's constraints"
}
set misses 0
set ports 0
dict for {key value} $expected {
  if {![dict exists $figures $key]} {
    fail "no figure for $key stand-alone"
  }
  if {![same_time $value [dict get $figures $key]]} {
    incr misses
    if {$misses <= 10} {
      puts "handoff-sdc: $label: MISS $key: [shown $value] ns with the project's constraints, [shown [dict get $figures $key]] ns stand-alone"
    }
  }
  if {![string match worst_* $key]} {
    incr ports
  }
}
if {$ports == 0} {
  fail "no port slack to compare"
}
if {[dict get $figures worst_max] eq "INF" || [dict get $figures worst_min] eq "INF"} {
  fail "no constrained path"
}
if {$misses} {
  fail "$misses of [dict size $expected] slacks differ by more than $tolerance ns"
}
puts "handoff-sdc: PASS $label: worst setup, worst hold and $ports port slacks within $tolerance ns"
