# Scan insertion

# Scan twin of each flip-flop; the pins that the two share keep their names
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Swap every flip-flop for its scan twin and tie its scan enable to the given net
proc scan_swap {scan_enable_net} {
  global scan_twins scan_enable_pin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    $new setOrient $orient
    $new setLocation {*}$location
    if {$status ne "NONE"} {
      $new setPlacementStatus $status
    }
    dict for {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm $scan_enable_pin] connect $scan_enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops for scan flip-flops"
  return $swapped
}

# Spare flip-flops stay off the chains, with every input tied, until an ECO takes one
proc is_scan_flop {inst} {
  global scan_data_pin spare_prefix
  return [expr {[$inst findITerm $scan_data_pin] ne "NULL" && ![is_lockup $inst] &&
                ![string match ${spare_prefix}* [$inst getName]]}]
}

proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Name the root of the clock that reaches a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_[0-9]+$} $master]} {
      set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      set net [$input getNet]
    } elseif {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

# Remove a net left without readers, with the buffers and tie cells that only fed it
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    foreach bterm [$net getBTerms] {
      incr readers
    }
    if {$readers > 0} {
      return
    }
    set driver [net_driver $net]
    set next NULL
    if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_(buf_[0-9]+|tielo|tiehi)$} $master]} {
        return
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set next [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
}

proc output_net {iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${prefix}_[[$iterm getInst] getName]]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Insert a lockup latch clocked by the clock of the stage before it
proc insert_lockup {data_net clock_net anchor} {
  global lockup_master tie_high_master lockup_count
  set db [ord::get_db]
  set block [ord::get_db_block]
  incr lockup_count
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$lockup_count]
  set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] scan_lockup_tie_$lockup_count]
  set tie_net [odb::dbNet_create $block scan_lockup_high_$lockup_count]
  set out_net [odb::dbNet_create $block scan_lockup_q_$lockup_count]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out_net
  place_beside $latch $anchor
  place_beside $tie $anchor
  return $out_net
}

# Connect one chain: a source net, then flip-flops or {in_iterm out_iterm clock_net} segments, then a sink
proc connect_chain {source_net elements sink} {
  global scan_data_pin
  set data_net $source_net
  set last_root ""
  set last_clock NULL
  set last_inst NULL
  set length 0
  foreach element $elements {
    if {[llength $element] == 3} {
      lassign $element in_iterm out_iterm clock_net
      set root segment:[[$in_iterm getInst] getName]
      set inst [$in_iterm getInst]
    } else {
      set inst $element
      set clock_iterm [$inst findITerm CLK]
      set root [clock_root $clock_iterm]
      set clock_net [$clock_iterm getNet]
    }
    if {$last_root ne "" && $root ne $last_root} {
      set data_net [insert_lockup $data_net $last_clock $last_inst]
    }
    if {[llength $element] == 3} {
      set old [$in_iterm getNet]
      $in_iterm disconnect
      if {$old ne "NULL"} {
        remove_dangling $old
      }
      $in_iterm connect $data_net
      set data_net [output_net $out_iterm scan_out]
    } else {
      [$inst findITerm $scan_data_pin] connect $data_net
      set data_net [output_net [$inst findITerm Q] scan_q]
      incr length
    }
    set last_root $root
    set last_clock $clock_net
    set last_inst $inst
  }
  set old [$sink getNet]
  $sink disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  $sink connect $data_net
  return $length
}

# Order cells in a serpentine of horizontal strips, west to east in the first strip
proc serpentine {insts strips} {
  if {[llength $insts] == 0} {
    return {}
  }
  set ys [lmap inst $insts {lindex [instance_center $inst] 1}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set height [expr {double($y_max - $y_min) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach inst $insts y $ys {
      if {int(($y - $y_min) / $height) == $strip} {
        lappend members [list $inst [lindex [instance_center $inst] 0]]
      }
    }
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer -index 1 $direction $members] {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# Split cells into bands by height, bottom first, with the given counts
proc bands_by_height {insts counts} {
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [instance_center $inst] 1]}]]
  set bands {}
  set start 0
  foreach count $counts {
    lappend bands [lmap pair [lrange $sorted $start [expr {$start + $count - 1}]] {lindex $pair 0}]
    incr start $count
  }
  return $bands
}

# Keep a synchronizer's first stage off the end of a chain
proc move_off_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set element [lindex $order $index]
    if {[llength $element] != 1} {
      continue
    }
    set name [$element getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      break
    }
  }
  if {$index == $last || $index < 0} {
    return $order
  }
  set element [lindex $order $index]
  set order [lreplace $order $index $index]
  return [linsert $order end $element]
}

proc write_chain_report {path chains} {
  set file [open $path w]
  set index 0
  foreach chain $chains {
    lassign $chain length source sink lockups
    puts $file "chain $index length $length lockups $lockups source $source sink $sink"
    incr index
  }
  close $file
}
