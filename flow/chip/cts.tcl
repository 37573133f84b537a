# Chip clock trees

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Find the end of the core clock trunk
set trunk_buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clock_trunk_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set trunk_nets [lmap name $trunk_buffers {[driven_net [$block findInst $name]] getName}]
set trunk_end [$block findNet [lindex $trunk_nets end]]
puts "cts: trunk of [llength $trunk_buffers] buffers ends on [$trunk_end getName] with [llength [$trunk_end getITerms]] pins"

# Take the SRAM clock pins off the trunk; they join their stations' branches once the tree stands
set sram_pins {}
foreach iterm [$trunk_end getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $sram_clock_pins} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held apart"

# Take the test clock inputs of the clock muxes off the trunk too, so that the tree ends at them
set test_clock_pins {}
foreach iterm [$trunk_end getITerms] {
  if {[string match *_clock_mux/u_cell [string map {\\ {}} [[$iterm getInst] getName]]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend test_clock_pins $iterm
  }
}
foreach iterm $test_clock_pins {
  $iterm disconnect
}

# Hold the forwarded host clock's pad apart as well, so that it leaves from the host root itself
set host_root [driven_net [$block findInst $host_clock_mux]]
set forwarded_pads {}
foreach iterm [$host_root getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    lappend forwarded_pads $iterm
  }
}
foreach iterm $forwarded_pads {
  $iterm disconnect
}

# Feed the partition's clock pin from the trunk's end through a buffer of its own, outside the tree
set partition_inst [$block findInst $partition]
set partition_pin [$partition_inst findITerm core_clk]
$partition_pin disconnect
set feed [odb::dbInst_create $block [$db findMaster $partition_feed_buffer] partition_clock_feed]
set feed_net [odb::dbNet_create $block partition_clock]
[$feed findITerm X] connect $feed_net
$partition_pin connect $feed_net
$feed_net setSigType CLOCK
set pin_box [$partition_pin getBBox]
place_near $feed [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 2 * $partition_halo * $units}]

# Trees behind every clock gate and on the clock muxes of the other domains first, then on the trunk's end,
# whose tree then sees the gated trees' delays and starts them early
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_clock_mux/u_cell [string map {\\ {}} [$inst getName]]] || [string match sg13g2_slgcp_* $master]} {
    lappend tree_nets [[driven_net $inst] getName]
  }
}
puts "cts: trees on [llength $tree_nets] nets"

estimate_parasitics -placement
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_layers $trunk_nets $clock_layers
foreach nets [list $tree_nets [list [$trunk_end getName]]] {
  clock_tree_synthesis -clk_nets $nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_diameter \
    {*}[clock_tree_options $clock_max_skew]
}
estimate_parasitics -placement

# Hang each SRAM's clock pins on the leaf that clocks its station registers, the one nearest its pins with room.
# Stations behind a clock gate cannot lend their leaf, since the SRAM clock must never be gated; such an SRAM takes
# the nearest ungated leaf of the trunk's tree, which ends at the same time.
proc is_ungated {net} {
  global trunk_end
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $trunk_end} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![regexp {_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc station_leaves {macro} {
  global sram_clock_pins
  set leaves {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $sram_clock_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$other getMTerm] getName] in {D Q} && [is_scan_flop $cell]} {
        set leaf [[$cell findITerm CLK] getNet]
        if {[is_ungated $leaf] && [lsearch -exact $leaves $leaf] < 0} {
          lappend leaves $leaf
        }
      }
    }
  }
  return $leaves
}

proc fanout {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Farthest of the pins from an instance, Manhattan
proc pin_distance {inst pins} {
  lassign [instance_center $inst] x y
  set farthest 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  return $farthest
}

# Leaves by the distance of their driver from the pins, with the room that each must have
proc by_distance {leaves pins room} {
  global clock_leaf_fanout
  set sorted {}
  foreach leaf $leaves {
    if {[fanout $leaf] + $room <= $clock_leaf_fanout} {
      lappend sorted [list [pin_distance [[net_driver $leaf] getInst] $pins] $leaf]
    }
  }
  return [lsort -integer -index 0 $sorted]
}

# Leaves are the tree's nets that reach registers; those near the root that only feed buffers are no leaves
set trunk_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_*_[$trunk_end getName] [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend trunk_leaves $net
      break
    }
  }
}

# Where no such leaf with room has its driver within the reach, the SRAM gets a leaf buffer of its own beside its
# pins, on the net that feeds the nearest of those leaves' drivers, so that the two leaves part only at the last
# buffer. The reach keeps a margin for the moves of later legalization.
set leaf_reach [expr {($sram_clock_reach - $sram_clock_margin) * $units}]
set own_leaves 0
set by_macro {}
foreach iterm $sram_pins {
  dict lappend by_macro [$iterm getInst] $iterm
}
dict for {macro pins} $by_macro {
  set leaves [station_leaves $macro]
  set kind "its stations' leaf"
  if {[llength $leaves] == 0} {
    set leaves $trunk_leaves
    set kind "the nearest ungated leaf"
  }
  set best [lindex [by_distance $leaves $pins [llength $pins]] 0]
  if {$best eq "" || [lindex $best 0] > $leaf_reach} {
    set parents {}
    foreach entry [concat [by_distance $leaves $pins 0] [by_distance $trunk_leaves $pins 0]] {
      set sibling [[net_driver [lindex $entry 1]] getInst]
      set parent [[$sibling findITerm A] getNet]
      if {[fanout $parent] < $clock_leaf_fanout} {
        lappend parents [list $sibling $parent]
      }
    }
    if {[llength $parents] == 0} {
      error "cts: no ungated leaf can feed a leaf buffer for the clock pins of [$macro getName]"
    }
    lassign [lindex $parents 0] sibling parent
    set leaf_buffer [odb::dbInst_create $block [$sibling getMaster] sram_clock_leaf_$own_leaves]
    set leaf [odb::dbNet_create $block sram_clock_$own_leaves]
    $leaf setSigType CLOCK
    [$leaf_buffer findITerm A] connect $parent
    [$leaf_buffer findITerm X] connect $leaf
    set xs [lmap iterm $pins {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
    set ys [lmap iterm $pins {expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # Stand just beyond the station fence, in front of the pins
    set offset [expr {($station_reach + $macro_halo) * $units}]
    set macro_box [$macro getBBox]
    switch [$macro getOrient] {
      R0   {set y [expr {[$macro_box yMin] - $offset}]}
      MX   {set y [expr {[$macro_box yMax] + $offset}]}
      R90  {set x [expr {[$macro_box xMax] + $offset}]}
      R270 {set x [expr {[$macro_box xMin] - $offset}]}
    }
    place_near $leaf_buffer $x $y
    set kind "its own leaf buffer beside its pins, a sibling of [$sibling getName]"
    set best [list [pin_distance $leaf_buffer $pins] $leaf]
    incr own_leaves
  }
  lassign $best distance leaf
  foreach iterm $pins {
    $iterm connect $leaf
  }
  puts [format "cts: %s clocked from %s, %s, %.0f um from its clock pins" [$macro getName] [$leaf getName] $kind [microns $distance]]
}
puts "cts: $own_leaves SRAMs on leaf buffers of their own"

# Give the test clocks and the partition's feed the trunk's end again; in functional mode the muxes pass their own clocks
foreach iterm $test_clock_pins {
  $iterm connect $trunk_end
}
[$feed findITerm A] connect $trunk_end

# Read the block's own insertion from its slow Liberty, at the slew that its clock pin sees
proc block_insertion {lib_path pin_name slew} {
  set file [open $lib_path]
  set lines [split [read $file] \n]
  close $file
  set state start
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index] && [info exists template]} {
      set indices($template) [split [string map {" " ""} $index] ,]
      unset template
    } elseif {$state eq "start" && [string match "*pin(\"$pin_name\")*" $line]} {
      set state pin
    } elseif {$state eq "pin" && [string match "*timing_type : max_clock_tree_path;*" $line]} {
      set state path
    } elseif {$state eq "path" && [regexp {cell_rise\((\w+)\)} $line -> table]} {
      set state values
    } elseif {$state eq "values" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      set delays [split [string map {" " ""} $values] ,]
      break
    }
  }
  if {![info exists delays] || ![info exists indices($table)]} {
    error "cts: no max_clock_tree_path on $pin_name in $lib_path"
  }
  set slews $indices($table)
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Mean late arrival at the core's own registers and SRAM clock pins at the slow corner
proc core_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "core_clk"} {
      continue
    }
    set sum [expr {$sum + [late_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Delay the partition's feed until its registers meet the core's mean arrival, a little early
# The partition's own tree spreads its registers wider than the core's, so its latest ones set the insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set decoder_lib [lsearch -inline -glob $::env(LIB_FILES) */[[$partition_inst getMaster] getName]_slow.lib]
set partition_clock_pin [get_pins [$partition_inst getName]/core_clk]
set delay_index 0
while {1} {
  set slew [get_property $partition_clock_pin slew_max_rise]
  set partition_arrival [expr {[late_arrival $partition_clock_pin] + [block_insertion $decoder_lib core_clk $slew]}]
  set gap [expr {[core_mean_arrival] + $partition_offset - $partition_arrival}]
  puts [format "cts: partition registers at %.3f ns, %.3f ns before their aim" $partition_arrival $gap]
  if {$gap < $partition_tolerance || $delay_index >= 8} {
    break
  }
  set cell [$db findMaster [expr {$gap > 3 * $partition_tolerance ? $partition_feed_delay : $partition_feed_buffer}]]
  set delay [odb::dbInst_create $block $cell partition_clock_delay_$delay_index]
  set delay_net [odb::dbNet_create $block partition_clock_$delay_index]
  $delay_net setSigType CLOCK
  set feeding [$partition_pin getNet]
  $partition_pin disconnect
  [$delay findITerm A] connect $feeding
  [$delay findITerm X] connect $delay_net
  $partition_pin connect $delay_net
  place_near $delay {*}[instance_center $feed]
  incr delay_index
  estimate_parasitics -placement
}
detailed_placement

# Launch the host data later than the forwarded clock, by delay cells ahead of each host output pad
# The output pads rise slower than they fall, so a falling bit would otherwise overtake the rising clock. The
# cells stand on the data, not on the host tree, so that the host domain still ends with the core's in test mode.
proc is_forwarded_output {name} {
  foreach pattern $::forwarded_outputs {
    if {[string match [string map {{[*]} *} $pattern] $name]} {
      return 1
    }
  }
  return 0
}
set delayed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![is_forwarded_output $name]} {
    continue
  }
  set pad [$block findInst u_pad_[string map {[ _ ] {}} $name]]
  set pad_input [$pad findITerm c2p]
  set driving [$pad_input getNet]
  $pad_input disconnect
  set index 0
  foreach cell $host_output_delay {
    set delay [odb::dbInst_create $block [$db findMaster $cell] host_output_delay_${delayed}_$index]
    set delay_net [odb::dbNet_create $block host_output_${delayed}_$index]
    [$delay findITerm A] connect $driving
    [$delay findITerm X] connect $delay_net
    place_near $delay {*}[instance_center [[net_driver $driving] getInst]]
    $delay setDoNotTouch 1
    set driving $delay_net
    incr index
  }
  $pad_input connect $driving
  incr delayed
}
foreach iterm $forwarded_pads {
  $iterm connect $host_root
}
global_connect
puts "cts: $delayed host outputs behind [llength $host_output_delay] delay cells each, the forwarded clock at the host root"
detailed_placement

# Balance the test clocks: delay each mux's test input until its domain's registers meet the core's mean
# In test mode every domain runs on the core clock through its mux, and its registers share scan chains and
# capture paths with the core's, so their trees must end together. A domain that ends late already is left.
proc domain_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lmap one [get_property $pin clocks] {get_name $one}] eq $clock} {
      set sum [expr {$sum + [late_arrival $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
estimate_parasitics -placement
set core_mean [core_mean_arrival]
foreach {mux clock} $test_clock_muxes {
  set inst [$block findInst $mux]
  set mux_delay [expr {[late_arrival [get_pins $mux/X]] - [late_arrival [get_pins $mux/A0]]}]
  set tree [expr {[domain_mean_arrival $clock] - [late_arrival [get_pins $mux/X]]}]
  set aim [expr {$core_mean - $mux_delay - $tree}]
  set test_pin [$inst findITerm A1]
  set index 0
  # Try each delay cell from the longest down, and take the first that does not pass the aim by more than the
  # tolerance; a gap that even the shortest overshoots is left. A longest cell chosen by the gap alone put the
  # host domain 0.25 ns past its aim on release 3.0's first layout, which test-mode hold at host_ready paid for.
  while {$aim - [late_arrival [get_pins $mux/A1]] > $partition_tolerance && $index < 8} {
    set feeding [$test_pin getNet]
    set delay [odb::dbInst_create $block [$db findMaster [lindex $test_clock_delays 0]] ${clock}_test_delay_$index]
    set delay_net [odb::dbNet_create $block ${clock}_test_$index]
    $delay_net setSigType CLOCK
    $test_pin disconnect
    [$delay findITerm A] connect $feeding
    [$delay findITerm X] connect $delay_net
    $test_pin connect $delay_net
    place_near $delay {*}[instance_center $inst]
    estimate_parasitics -placement
    foreach cell [lrange $test_clock_delays 1 end] {
      if {[late_arrival [get_pins $mux/A1]] - $aim <= $partition_tolerance} {
        break
      }
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
    }
    if {[late_arrival [get_pins $mux/A1]] - $aim > $partition_tolerance} {
      $test_pin disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      $test_pin connect $feeding
      estimate_parasitics -placement
      break
    }
    incr index
  }
  puts [format "cts: %s test input %.3f ns late, aim %.3f ns, %d delay cells" $clock \
    [late_arrival [get_pins $mux/A1]] $aim $index]
}
detailed_placement

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/chip/repair_setup.tcl
estimate_parasitics -placement

# Repair both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Take repair cells back out of the station fences, which the repair adds them to beside their drivers
# A buffer placed out along a bus would otherwise be pulled back into its driver's fence on legalization.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      $group removeInst $inst
    }
  }
}

# Legalize the repaired cells
detailed_placement
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/save.tcl
write_verilog $::env(RESULTS_DIR)/cts.v
source $::env(FLOW_DIR)/common/report.tcl
