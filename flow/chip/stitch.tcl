# Chip scan chains, stitched by location through the partition

# Find every chain end before changing anything
foreach end $scan_ends {
  set split [string last / $end]
  set inst [$block findInst [string range $end 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $end [expr {$split + 1}] end]] eq "NULL"} {
    error "scan: no chain end $end; the scan-out multiplexer must stay a cell through synthesis"
  }
}

# Read the partition's chain lengths
set partition_lengths {}
set report [open $::env(DECODER_SCAN_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    lappend partition_lengths $length
  }
}
close $report
if {[llength $partition_lengths] != $scan_chain_count} {
  error "scan: the partition reports [llength $partition_lengths] chains, not $scan_chain_count"
}

# Share the top's flip-flops so that each chain with its partition part has the same length
set flops [scan_flops]
set total [expr {[llength $flops] + [tcl::mathop::+ {*}$partition_lengths]}]
set counts {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend counts [expr {($total + $chain) / $scan_chain_count - [lindex $partition_lengths $chain]}]
}
puts "scan: [llength $flops] top flip-flops shared as $counts beside the partition's $partition_lengths"

set partition_inst [$block findInst $partition]
set partition_x [lindex [instance_center $partition_inst] 0]
set partition_clock [[$partition_inst findITerm core_clk] getNet]

proc mean_x {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [instance_center $inst] 0]}]
  }
  return [expr {$sum / [llength $insts]}]
}

set chains {}
set lockup_count 0
set chain 0
foreach band [bands_by_height $flops $counts] {
  # Group the band by clock root; the largest group is the core clock
  array unset domain
  foreach inst $band {
    lappend domain([clock_root [$inst findITerm CLK]]) $inst
  }
  set main ""
  foreach root [array names domain] {
    if {$main eq "" || [llength $domain($root)] > [llength $domain($main)]} {
      set main $root
    }
  }

  # Other clocks first or last by where they lie, the core clock around the partition
  set west {}
  set east {}
  foreach inst $domain($main) {
    if {[lindex [instance_center $inst] 0] < $partition_x} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set before {}
  set after {}
  foreach root [array names domain] {
    if {$root ne $main} {
      lappend [expr {[mean_x $domain($root)] < $partition_x ? "before" : "after"}] [list [mean_x $domain($root)] $root]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $before] {
    lappend order {*}[serpentine $domain([lindex $entry 1]) 1]
  }
  lappend order {*}[serpentine $west $scan_strips]
  lappend order [list [$partition_inst findITerm scan_in\[$chain\]] [$partition_inst findITerm scan_out\[$chain\]] $partition_clock]
  lappend order {*}[serpentine $east $scan_strips]
  foreach entry [lsort -real -index 0 $after] {
    lappend order {*}[serpentine $domain([lindex $entry 1]) 1]
  }
  set order [move_off_end $order $scan_sync_patterns]

  set source [[find_iterm [lindex $scan_inputs $chain]] getNet]
  set sink [find_iterm [lindex $scan_ends $chain]]
  set lockups_before $lockup_count
  set length [expr {[connect_chain $source $order $sink] + [lindex $partition_lengths $chain]}]
  lappend chains [list $length [lindex $scan_inputs $chain] [lindex $scan_ends $chain] [expr {$lockup_count - $lockups_before}]]
  puts "scan: chain $chain has $length flip-flops, [expr {$lockup_count - $lockups_before}] lockup latches, clocks [array names domain]"
  incr chain
}
write_chain_report $::env(RESULTS_DIR)/scan_chains.rpt $chains
