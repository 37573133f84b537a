# Scan chains traced through the database

# An instance by its plain name, or by the escaped one that a DEF gives some instances
proc plain_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $inst
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc chain_iterm {path} {
  set split [string last / $path]
  set inst [plain_inst [string range $path 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "chains: no instance for $path"
  }
  return [$inst findITerm [string range $path [expr {$split + 1}] end]]
}

# The chain element that a net reaches, through buffers, delay cells and inverters: {kind net inverters}
proc chain_step {net end partition} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverters
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$iterm eq $end} {
        return [list end NULL $inverters]
      }
      if {$pin eq "SCD"} {
        return [list flop [[$inst findITerm Q] getNet] $inverters $inst]
      }
      if {[string match scan_lockup_* [plain_name $inst]] && $pin eq "D"} {
        return [list lockup [[$inst findITerm Q] getNet] $inverters]
      }
      if {[plain_name $inst] eq $partition && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list "partition $index" [[$inst findITerm "scan_out\[$index\]"] getNet] $inverters]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {_(buf|dlygate|inv)} $master]} {
        set output [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        set next [[lindex $output 0] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverters + [string match *_inv* $master]}]]
        }
      }
    }
  }
  return [list none NULL 0]
}

# Follow one chain from its source net to its sink pin: {flip-flops lockups top-level-flip-flops}
proc trace_chain {source sink partition partition_lengths} {
  set net [[chain_iterm $source] getNet]
  set end [chain_iterm $sink]
  set flops 0
  set lockups 0
  set inverted 0
  set members {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_step $net $end $partition] kind next inverters inst
    incr inverted $inverters
    switch -glob -- $kind {
      end {
        if {$inverted % 2} {
          error "chains: the chain from $source inverts"
        }
        return [list $flops $lockups $members]
      }
      flop {
        incr flops
        lappend members [$inst getName]
      }
      lockup {
        incr lockups
      }
      "partition *" {
        incr flops [lindex $partition_lengths [lindex $kind 1]]
      }
      default {
        error "chains: the chain from $source stops at net [$net getName] after $flops flip-flops"
      }
    }
    if {$next eq "NULL"} {
      error "chains: the chain from $source has an open output after $flops flip-flops"
    }
    set net $next
  }
  error "chains: the chain from $source does not end"
}

proc partition_lengths {} {
  set lengths {}
  set report [open $::env(DECODER_SCAN_REPORT)]
  foreach line [split [read $report] \n] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
      lappend lengths $length
    }
  }
  close $report
  return $lengths
}

# Every chain's length and top-level flip-flops: {{length members} ...}
proc traced_chains {} {
  global scan_inputs scan_ends partition
  set chains {}
  foreach source $scan_inputs sink $scan_ends {
    lassign [trace_chain $source $sink $partition [partition_lengths]] flops lockups members
    lappend chains [list $flops $members]
  }
  return $chains
}

# Write the chain report of the database, in the format of the scan stage's
proc write_traced_chains {path} {
  global scan_inputs scan_ends partition
  set file [open $path w]
  set lengths {}
  foreach source $scan_inputs sink $scan_ends index [lsearch -all $scan_inputs *] {
    lassign [trace_chain $source $sink $partition [partition_lengths]] flops lockups
    puts $file "chain $index length $flops lockups $lockups source $source sink $sink"
    puts "chains: chain $index has $flops flip-flops and $lockups lockup latches"
    lappend lengths $flops
  }
  close $file
  return $lengths
}
