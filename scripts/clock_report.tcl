# Core clock insertion and skew

set corner_name $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set partition_limit $::env(CLOCK_PARTITION_LIMIT)

proc fail {message} {
  puts "clock: FAIL $::corner_name: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# Read one corner, the netlists of every level and their extracted wires
set netlists $::env(CLOCK_NETLISTS)
if {[info exists ::env(CLOCK_NETLIST_OVERRIDE)]} {
  set netlists [lreplace $netlists 0 0 $::env(CLOCK_NETLIST_OVERRIDE)]
}
foreach path [concat $::env(CLOCK_LIBS) $netlists $::env(CLOCK_SDC)] {
  require_file $path
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach {instance spef} $::env(CLOCK_SPEFS) {
  require_file $spef
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
report_worst_slack -max
puts "clock: $corner_name: read $::env(CLOCK_TOP) with [llength $netlists] netlists and [expr {[llength $::env(CLOCK_SPEFS)] / 2}] parasitics files"

# Collect every sink of core_clk: registers, latches and SRAM clock pins, but no clock gate
set partition $::env(CLOCK_PARTITION)
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "core_clk"} {
    continue
  }
  lappend sinks $pin
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach name $::env(CLOCK_SRAM_PINS) {
    set pin [get_pins -of_objects $cell -filter "name == $name"]
    if {[llength $pin] == 0} {
      fail "[get_full_name $cell] has no pin $name"
    }
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no sink of core_clk found"
}

# Take each sink's latency midway between its early and late arrival, as the sign-off timer does
set latencies {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Count insertion from the clock pad's own pin, so that the board driver's charge of the bond pad stays out
set pad_pin [get_pins $::env(CLOCK_PAD_PIN)]
set origin [expr {([get_property $pad_pin arrival_min_rise] + [get_property $pad_pin arrival_max_rise]) / 2}]
puts [format "clock: %s: the clock reaches %s at %.3f ns" $corner_name $::env(CLOCK_PAD_PIN) $origin]

# Group the sinks: the partition's registers, SRAM clock pins, the core's own registers
foreach group {partition sram core} {
  set sum($group) 0.0
  set count($group) 0
  set low($group) {}
  set high($group) {}
}
foreach entry $latencies {
  lassign $entry latency name
  if {$partition ne "" && [string match $partition/* $name]} {
    set group partition
  } elseif {[string match *u_macro/*_CLK $name]} {
    set group sram
  } else {
    set group core
  }
  set sum($group) [expr {$sum($group) + $latency}]
  incr count($group)
  if {$low($group) eq ""} {
    set low($group) $latency
  }
  set high($group) $latency
}
foreach group {core sram partition} {
  if {$count($group) > 0} {
    puts [format "clock: %s: %d %s sinks, latency %.3f to %.3f ns, mean %.3f ns" $corner_name $count($group) $group \
      $low($group) $high($group) [expr {$sum($group) / $count($group)}]]
  }
}
puts [format "clock: %s: earliest %.3f ns at %s" $corner_name $earliest $earliest_pin]
puts [format "clock: %s: latest %.3f ns at %s" $corner_name $latest $latest_pin]

# Judge against the specification's limits
set misses 0
proc verdict {name missed detail} {
  upvar misses misses
  if {$missed} {
    incr misses
    puts "clock: MISS $::corner_name $name: $detail"
  } else {
    puts "clock: pass $::corner_name $name: $detail"
  }
}
set insertion [expr {$latest - $origin}]
verdict insertion [expr {$insertion > $insertion_limit}] \
  [format "%.3f ns from the pad over %d sinks, limit %.1f ns" $insertion [llength $latencies] $insertion_limit]
verdict skew [expr {$skew > $skew_limit}] [format "%.3f ns, limit %.1f ns" $skew $skew_limit]
if {$partition ne ""} {
  if {$count(partition) == 0} {
    fail "no register of $partition among the sinks; read the partition's netlist and parasitics"
  }
  set offset [expr {$sum(partition) / $count(partition) - $sum(core) / $count(core)}]
  verdict partition_match [expr {abs($offset) > $partition_limit}] \
    [format "partition registers %+.3f ns from the core's mean, limit %.1f ns" $offset $partition_limit]
}
if {$misses > 0} {
  exit 1
}
