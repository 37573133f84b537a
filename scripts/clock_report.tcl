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

# Place of each SRAM clock pin and of the buffer that drives its leaf, from the chip's DEF and the LEFs
# The timer reads no layout, so the components and the cells' outlines and pins are read here as text.
set reach_limit $::env(CLOCK_SRAM_REACH)
set def_path $::env(CLOCK_DEF)
require_file $def_path
set lef_paths $::env(CLOCK_LEFS)
foreach path $lef_paths {
  require_file $path
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Outline of every LEF cell, and the first shape of each of its pins, in microns
proc read_lef_cells {paths} {
  set cells {}
  foreach path $paths {
    set file [open $path]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set cell [lindex $words 1]
        }
        SIZE {
          if {$cell ne ""} {
            dict set cells $cell size [list [lindex $words 1] [lindex $words 3]]
          }
        }
        PIN {
          set pin [lindex $words 1]
        }
        RECT {
          if {$cell ne "" && $pin ne "" && ![dict exists $cells $cell pins $pin]} {
            lassign [lrange $words 1 4] x0 y0 x1 y1
            dict set cells $cell pins $pin [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
          }
        }
        END {
          if {[lindex $words 1] eq $pin} {
            set pin ""
          } elseif {[lindex $words 1] eq $cell} {
            set cell ""
          }
        }
      }
    }
    close $file
  }
  return $cells
}

# Placed components of a DEF: master, origin in microns and orientation
proc read_def_components {path} {
  set file [open $path]
  set units 0
  set components {}
  set inside 0
  set entry ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} {
      set units $value
    } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside} {
      append entry " " $line
      if {[string first ";" $line] < 0} {
        continue
      }
      if {![regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> name master x y orient]} {
        if {[regexp {^\s*-\s+(\S+)} $entry -> name] && [string first UNPLACED $entry] >= 0} {
          set entry ""
          continue
        }
        close $file
        fail "cannot read the component line '[string trim $entry]' of $path"
      }
      dict set components [plain $name] [list $master $x $y $orient]
      set entry ""
    }
  }
  close $file
  if {$units <= 0 || [dict size $components] == 0} {
    fail "no units or no components in $path"
  }
  dict for {name component} $components {
    lassign $component master x y orient
    dict set components $name [list $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
  }
  return $components
}

# A point of a cell, from its own frame into the chip's, by the DEF orientation
proc place_point {cells component point} {
  lassign $component master x y orient
  if {![dict exists $cells $master size]} {
    fail "no LEF outline of $master"
  }
  lassign [dict get $cells $master size] width height
  lassign $point px py
  switch -- $orient {
    N  {return [list [expr {$x + $px}] [expr {$y + $py}]]}
    S  {return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]]}
    FN {return [list [expr {$x + $width - $px}] [expr {$y + $py}]]}
    FS {return [list [expr {$x + $px}] [expr {$y + $height - $py}]]}
    W  {return [list [expr {$x + $height - $py}] [expr {$y + $px}]]}
    E  {return [list [expr {$x + $py}] [expr {$y + $width - $px}]]}
    FW {return [list [expr {$x + $py}] [expr {$y + $px}]]}
    FE {return [list [expr {$x + $height - $py}] [expr {$y + $width - $px}]]}
  }
  fail "unknown orientation $orient"
}

set cells [read_lef_cells $lef_paths]
set components [read_def_components $def_path]
puts "clock: $corner_name: [dict size $components] components of $def_path, [dict size $cells] LEF cells"

# Distance from each SRAM clock pin to the centre of the cell that drives its leaf net
set over {}
set farthest 0.0
set sram_pins 0
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro [plain [get_full_name $cell]]
  foreach name $::env(CLOCK_SRAM_PINS) {
    set pin [get_pins -of_objects $cell -filter "name == $name"]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "$macro/$name has [llength $drivers] leaf drivers"
    }
    set driver [plain [get_full_name [get_cells -of_objects $drivers]]]
    foreach instance [list $macro $driver] {
      if {![dict exists $components $instance]} {
        fail "$instance is not placed in $def_path"
      }
    }
    set macro_component [dict get $components $macro]
    if {![dict exists $cells [lindex $macro_component 0] pins $name]} {
      fail "no LEF shape of $name on [lindex $macro_component 0]"
    }
    lassign [place_point $cells $macro_component [dict get $cells [lindex $macro_component 0] pins $name]] pin_x pin_y
    set driver_component [dict get $components $driver]
    lassign [dict get $cells [lindex $driver_component 0] size] width height
    lassign [place_point $cells $driver_component [list [expr {$width / 2.0}] [expr {$height / 2.0}]]] driver_x driver_y
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    puts [format "clock: %s: %s/%s is %.1f um from its leaf driver %s (%s)" $corner_name $macro $name $distance \
      $driver [lindex $driver_component 0]]
    if {$distance > $reach_limit} {
      lappend over "$macro/$name"
    }
    set farthest [expr {max($farthest, $distance)}]
    incr sram_pins
  }
}
if {$sram_pins == 0} {
  fail "no SRAM clock pin found"
}
verdict sram_leaf [expr {[llength $over] > 0}] [format "%d SRAM clock pins, farthest %.1f um from its leaf driver, limit %.0f um%s" \
  $sram_pins $farthest $reach_limit [expr {[llength $over] > 0 ? ", over it: [join $over {, }]" : ""}]]

if {$misses > 0} {
  exit 1
}
