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

# Leave the heads of the scan chains out of this repair
# Their scan data comes straight from the read-channel pads, and the functional constraints bound that same path
# by the rc_clk to core_clk maximum delay; the hold that test mode asks there would break it.
proc scan_heads {net} {
  set heads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
      lappend heads "[$inst getName]/$::scan_data_pin"
    } elseif {[regexp {_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend heads {*}[scan_heads [[$inst findITerm X] getNet]]
    }
  }
  return $heads
}
set heads {}
foreach input $scan_inputs {
  lassign [split $input /] pad pin
  lappend heads {*}[scan_heads [[[$block findInst $pad] findITerm $pin] getNet]]
}
set_false_path -hold -to [get_pins $heads]
puts "shift: [llength $heads] chain heads left to the functional constraints: $heads"

# Leave rst_n out too: in test mode it reaches the reset pins past the bypassed synchronizers, but in functional
# mode the same wires carry its 10 ns bound to every reset pin of the die
set_false_path -hold -from [get_ports $reset_port]

# Repair hold in test mode, and keep what it adds through the functional repairs to come
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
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
