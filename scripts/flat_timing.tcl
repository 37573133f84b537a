# Flat timing of the chip with the partition's netlist

source $::env(FLOW_DIR)/chip/settings.tcl

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# Estimate one level's wires from its placement, then stop
# The SPEF written here takes the place of an extraction until the level is routed.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
  foreach path [concat $::env(LEF_FILES) $::env(FLAT_LIBS) $::env(FLAT_ESTIMATE_DEF)] {
    require_file $path
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_def $::env(FLAT_ESTIMATE_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  require_file $::env(FLAT_ESTIMATE_SPEF)
  puts "flat: wires of $::env(FLAT_ESTIMATE_DEF) estimated into $::env(FLAT_ESTIMATE_SPEF)"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
set report_path $::env(FLAT_REPORT)
set spefs [list $::env(FLAT_CHIP_SPEF) $::env(FLAT_DECODER_SPEF)]
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_CHIP_NETLIST) $::env(FLAT_DECODER_NETLIST) $spefs \
                $::env(FLAT_SDC)] {
  require_file $path
}
puts "flat: $session: $::env(FLAT_CHIP_NETLIST) with $::env(FLAT_DECODER_NETLIST) at $partition, $::env(FLAT_SDC)"

# Read the cells and both netlists, the partition's inside the chip
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_DECODER_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design hawfinch_chip
if {[llength [get_cells -quiet $partition]] != 1 || ![get_property [get_cells $partition] is_hierarchical]} {
  fail "$partition is not linked to the partition's netlist"
}

# Fail on cells without timing, but for the pad ring's corners, fillers and bond pads
set unknown {}
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet */$name] eq ""
      && ![string match bondpad_* $name] && ![string match sg13g2_Corner $name] && ![string match sg13g2_Filler* $name]} {
    dict set unknown $name 1
  }
}
if {[dict size $unknown]} {
  fail "no timing for the cells [dict keys $unknown]"
}

# Read the wires of both levels
read_spef $::env(FLAT_CHIP_SPEF)
read_spef -path $partition $::env(FLAT_DECODER_SPEF)

# Constrain the mode
if {$::env(FLAT_CLOCK_TREES)} {
  set ::clock_tree_built 1
}
tee -variable sdc_messages [list read_sdc $::env(FLAT_SDC)]
set complaints [lsearch -all -inline -regexp [split $sdc_messages \n] {\[(WARNING|ERROR)}]
if {[llength $complaints]} {
  fail "the constraints do not read cleanly: [join $complaints {; }]"
}

# Tighten the core clock on request
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
  create_clock -name core_clk -period $::env(FLAT_CORE_PERIOD) [get_ports core_clk]
  puts "flat: $session: core_clk period set to $::env(FLAT_CORE_PERIOD) ns for this run"
}

# Propagate every clock once the trees are built, and before that only the forwarded clocks
# Forwarded clocks cancel their pad delays against the data's only when propagated, as in the placement reports.
if {$::env(FLAT_CLOCK_TREES)} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set_propagated_clock [get_clocks -quiet $forwarded_clocks]
  set clocks "ideal but forwarded"
}

# Check that every loaded net has parasitics
# Only nets without loads and the nets between ports and pads may lack them.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""
      || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  fail "[llength $missing] drivers of loaded nets have no parasitics, such as [lrange $missing 0 4]"
}

# Sort the partition's pins into functional inputs, functional outputs and scan ports, leaving out its clock
set edge_inputs {}
set edge_outputs {}
set scan_ports {}
foreach pin [get_pins $partition/*] {
  set name [get_full_name $pin]
  if {$name eq "$partition/core_clk"} {
    continue
  } elseif {[string match $partition/scan_in* $name] || [string match $partition/scan_out* $name]} {
    lappend scan_ports $pin
  } elseif {[get_property $pin direction] eq "input"} {
    lappend edge_inputs $pin
  } else {
    lappend edge_outputs $pin
  }
}

# Find the worst path and the failing endpoints of a check
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [list "" "no path" "" 0]
  }
  set path [lindex $paths 0]
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    dict set failing [get_full_name [get_property $end endpoint]] 1
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [dict size $failing]
}

set figures {}
foreach {label delay through} [list setup max {} hold min {} \
                                 "edge in setup" max $edge_inputs "edge in hold" min $edge_inputs \
                                 "edge out setup" max $edge_outputs "edge out hold" min $edge_outputs \
                                 "scan edge setup" max $scan_ports "scan edge hold" min $scan_ports] {
  dict set figures $label [worst $delay {*}[expr {$through eq "" ? {} : [list -through $through]}]]
}

# Write the report
set report [open $report_path w]
puts $report "Flat timing, $session, clocks $clocks"
puts $report "Chip $::env(FLAT_CHIP_NETLIST), partition $::env(FLAT_DECODER_NETLIST) at $partition"
puts $report "Wires $spefs"
puts $report "Constraints $::env(FLAT_SDC)\n"
puts $report [format "%-16s %9s %8s  %s" Check "Slack/ns" Failing "Worst path"]
dict for {label figure} $figures {
  lassign $figure slack from to failing
  if {$slack ne ""} {
    set slack [format %.3f $slack]
  }
  puts $report [format "%-16s %9s %8d  %s -> %s" $label $slack $failing $from $to]
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report_path
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report_path
foreach pins [list $edge_inputs $edge_outputs $scan_ports] {
  report_checks -path_delay max -through $pins -digits 3 >> $report_path
  report_checks -path_delay min -through $pins -digits 3 >> $report_path
}
report_tns -digits 3 >> $report_path

# Print the figures and judge them
set negative {}
dict for {label figure} $figures {
  lassign $figure slack from to failing
  if {$slack eq ""} {
    puts "flat: $session: $label: no path"
    continue
  }
  puts [format "flat: %s: %-15s %8.3f ns at %d endpoints below zero, worst %s -> %s" \
          $session $label $slack $failing $from $to]
  if {$slack < 0} {
    lappend negative $label
  }
}
lassign [dict get $figures setup] setup
lassign [dict get $figures hold] hold
if {$setup eq "" || $hold eq ""} {
  fail "$session: no constrained path"
}
set summary [format "setup %.3f ns, hold %.3f ns, clocks %s, report %s" $setup $hold $clocks $report_path]
if {[llength $negative]} {
  fail "$session: negative slack ([join $negative {, }]), $summary"
}
puts "flat: PASS $session: $summary"
