# Chip hold repair in test mode

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Delay scan_en at its pad, ahead of its buffer tree
# In test mode the tester drives scan_en with no hold margin against the core_clk pin, while the tree reaches
# the flip-flops over 3 ns after the pad, so one chain at the root serves every scan flip-flop.
lassign [split $scan_enable /] pad pin
set root [[[$block findInst $pad] findITerm $pin] getNet]
set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [instance_center [$block findInst $pad]] pad_x pad_y
set start_y [expr {[[$block getCoreArea] yMin] + int($clock_trunk_start * $units)}]
set driving $root
set index 0
foreach cell $scan_enable_delay {
  set delay [odb::dbInst_create $block [$db findMaster $cell] scan_enable_delay_$index]
  set net [odb::dbNet_create $block scan_enable_$index]
  [$delay findITerm A] connect $driving
  [$delay findITerm X] connect $net
  $delay setLocation $pad_x $start_y
  $delay setPlacementStatus PLACED
  set driving $net
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driving
}
global_connect
detailed_placement
puts "shift: scan_en behind [llength $scan_enable_delay] delay cells at its pad, ahead of [llength $loads] loads"

# Take the clock tree stage's delay cells off the tester inputs' paths
# That stage repaired functional hold, and the chains below cover it. Left in, they would be counted into the
# chains' sizing, while the setup repair at global route takes them out again: on release 3.0's first layout it
# took two from behind host_ready, which cost its test-mode hold 0.5 ns.
estimate_parasitics -placement
set bypassed {}
foreach path_end [find_timing_paths -from [get_ports $tester_hold_ports] -path_delay min -group_path_count 10000 \
                    -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && [$inst getName] ni $bypassed} {
      lappend bypassed [$inst getName]
    }
  }
}
foreach name $bypassed {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "shift: [llength $bypassed] delay cells of the clock tree stage taken off the tester inputs' paths"

# Delay each tester input at its pad until its worst test-mode hold slack is met
# The repair below would otherwise fix each endpoint on its own branch, and where two of these inputs meet in one
# gate it strings a second chain behind the first, which the functional setup of the read channel cannot afford.
# One chain at the pad serves every branch. The margin is wider than the repair's, because these paths are timed
# here on placement estimates, which differ from the routed wires by -0.15 to +0.30 ns. The ECO stage shortens
# each chain again on the routed wires, since every cell more than the path needs costs the functional setup of
# the read channel and of host_ready about three times its hold. Each cell is tried from the shortest delay up,
# so the last one overshoots the margin by less than a full cell.
set margin [expr {$hold_margin + $tester_hold_extra}]
proc tester_hold_path {port} {
  estimate_parasitics -placement
  return [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] 0]
}
foreach port $tester_hold_ports {
  set pad_pin [[$block findInst u_pad_$port] findITerm p2c]
  set root [$pad_pin getNet]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [instance_center [$pad_pin getInst]] pad_x pad_y
  set core [$block getCoreArea]
  set place_x [expr {max([$core xMin], min([$core xMax], $pad_x))}]
  set place_y [expr {max([$core yMin], min([$core yMax], $pad_y))}]
  set driving $root
  set count 0
  set path [tester_hold_path $port]
  while {$path ne "" && [get_property $path slack] < $margin} {
    if {$count == $tester_hold_max_cells} {
      error "shift: $port still misses test-mode hold by [format %.3f [expr {$margin - [get_property $path slack]}]] ns behind $count delay cells"
    }
    set delay [odb::dbInst_create $block [$db findMaster [lindex $tester_hold_cells 0]] tester_hold_${port}_$count]
    set net [odb::dbNet_create $block tester_delayed_${port}_$count]
    [$delay findITerm A] connect $driving
    [$delay findITerm X] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $delay setLocation $place_x $place_y
    $delay setPlacementStatus PLACED
    set path [tester_hold_path $port]

    # Lengthen the new cell until the margin is met or it is the longest
    foreach cell [lrange $tester_hold_cells 1 end] {
      if {[get_property $path slack] >= $margin} {
        break
      }
      $delay swapMaster [$db findMaster $cell]
      set path [tester_hold_path $port]
    }
    $delay setDoNotTouch 1
    set driving $net
    incr count
  }
  set slack [expr {$path eq "" ? "none, unconstrained" : [format "%.3f ns" [get_property $path slack]]}]
  set masters [lmap inst [$block getInsts] {
    expr {[string match tester_hold_${port}_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}
  }]
  puts "shift: $port behind $count delay cells at its pad ([lsort $masters]), worst test-mode hold slack $slack"
}
global_connect
detailed_placement

# Repair hold in test mode, and keep what it adds through the functional repairs to come
# The chain heads behind the rc_data pads and the reset pins behind rst_n are repaired here too. Func mode bounds
# rst_n only to the reset synchronizers and the SPI domain, and the chain heads at the test period, so it has room
# for the delay.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Take repair cells back out of the station fences, which the repair adds them to beside their drivers
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      $group removeInst $inst
    }
  }
}
detailed_placement
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "shift: $added cells added for hold in test mode, kept from later repair"
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
