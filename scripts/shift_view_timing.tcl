# Scan paths through the partition's shift view

set corner $::env(SHIFT_CORNER)
set partition $::env(SHIFT_PARTITION)

proc fail {message} {
  puts "views: FAIL $::corner: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# Read the chip at one corner with the partition as its shift view
foreach path [concat $::env(SHIFT_LIBS) $::env(SHIFT_NETLIST) $::env(SHIFT_SPEF) $::env(SHIFT_SDC)] {
  require_file $path
}
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SHIFT_NETLIST)
if {![link_design hawfinch_chip]} {
  fail "cannot link hawfinch_chip"
}
set cell [get_cells -quiet $partition]
if {[llength $cell] != 1 || [get_property $cell is_hierarchical]} {
  fail "$partition is not a leaf cell of a partition view"
}
set library [get_name [get_property [get_lib_cells -of_objects $cell] library]]
if {![string match *shift* $library]} {
  fail "$partition is read from $library, not from a shift view"
}
read_spef $::env(SHIFT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "views: $corner: hawfinch_chip in shift mode with $partition from $library"

# Worst slack over the chip, then at the partition's scan ports
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts "views: $corner: chip worst setup [format %+.3f $worst_setup] ns, worst hold [format %+.3f $worst_hold] ns"
set misses 0
foreach pattern {scan_en scan_in[*] scan_out[*]} {
  set pins [get_pins -quiet $partition/$pattern]
  if {![llength $pins]} {
    fail "$partition has no pin $pattern"
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts "views: MISS $corner [get_full_name $pin]: setup $setup, hold $hold, so a path is not timed"
      incr misses
      continue
    }
    puts "views: $corner [get_full_name $pin]: setup [format %+.3f $setup] ns, hold [format %+.3f $hold] ns"
    if {$setup < 0 || $hold < 0} {
      puts "views: MISS $corner [get_full_name $pin]: negative slack"
      incr misses
    }
  }
}

# Worst scan path into the partition, for the log
report_checks -path_delay min -to [get_pins $partition/scan_in[*]] -format full_clock_expanded -digits 3
report_checks -path_delay min -to [get_pins $partition/scan_en] -format full_clock_expanded -digits 3

if {$misses} {
  fail "$misses misses at the partition's scan ports"
}
if {$worst_setup < 0 || $worst_hold < 0} {
  fail "negative slack in shift mode"
}
puts "views: PASS $corner: every scan port of $partition timed with positive slack"
