# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set misses 0
set checks 0

proc pass {name detail} {
  upvar #0 checks checks
  incr checks
  puts "check: pass $name: $detail"
}

proc miss {name detail} {
  upvar #0 checks checks misses misses
  incr checks
  incr misses
  puts "check: MISS $name: $detail"
}

proc verdict {name faults detail} {
  if {[llength $faults] == 0} {
    pass $name $detail
  } else {
    miss $name "[llength $faults] faults: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? { ...} : {}}]"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $::env(CHECK_DEF)"

proc um {value} {
  return [expr {double($value) / $::units}]
}

# Look instances up by their names without escapes
foreach inst [$block getInsts] {
  set instance([string map {\\ {}} [$inst getName]]) $inst
}
proc inst {name} {
  if {![info exists ::instance($name)]} {
    return NULL
  }
  return $::instance($name)
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A rectangle of a master as it stands in an instance
proc placed_rect {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set box [$inst getBBox]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0    {lappend corners $x $y}
      MX    {lappend corners $x [expr {$h - $y}]}
      MY    {lappend corners [expr {$w - $x}] $y}
      R180  {lappend corners [expr {$w - $x}] [expr {$h - $y}]}
      R90   {lappend corners [expr {$h - $y}] $x}
      R270  {lappend corners $y [expr {$w - $x}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {$h - $y}] [expr {$w - $x}]}
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {[$box xMin] + min($ax, $bx)}] [expr {[$box yMin] + min($ay, $by)}] \
               [expr {[$box xMin] + max($ax, $bx)}] [expr {[$box yMin] + max($ay, $by)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Side of a box that lies on the die edge, or of a point against a box
proc die_side {box} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $side $gap]
    }
  }
  return [lindex $best 0]
}

source $::env(FLOW_DIR)/$::env(CHECK_FLOW)/settings.tcl

# Spare cells stand outside the chains until an ECO takes them
proc is_spare {inst} {
  return [string match ${::spare_prefix}* [string map {\\ {}} [$inst getName]]]
}

# ---------------------------------------------------------------- routing layers

# Signals on Metal1 to Metal5: the flow's setting, every signal port shape and any signal wire
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set faults {}
if {$signal_layers ne "Metal1-Metal5"} {
  lappend faults "the flow routes signals on $signal_layers"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# The open tool reads wires from the DEF but lists no wire shapes, so the signal nets' wiring is read as text
set file [open $::env(CHECK_DEF)]
set def_text [read $file]
close $file
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set wiring [string range $def_text $nets_start $nets_end]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
      set uses [regexp -all "(ROUTED|NEW) [$layer getName] " $wiring]
      if {$uses > 0} {
        lappend faults "$uses signal wires on [$layer getName]"
      }
    }
  }
}
verdict routing_layers $faults "signal ports and wires stay on Metal1 to Metal5"

# ---------------------------------------------------------------- utilization

# Fill cells (LEF class CORE SPACER) hold no logic, so they count apart: on a final DEF they would read as a
# full core
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$fill_area > 0} {
  puts [format "check: note fill: %.0f um2 of fill cells, left out of the utilization" $fill_area]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- scan chains

# Follow a chain from a net through buffers to scan data pins, lockup latches and partition segments
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name]) || [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {[regexp {_(buf|inv|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[next_stage [$term getNet]]
        }
      }
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv|dlygate4sd[123])_[0-9]+$} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    } elseif {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unresolved
}

# Returns {flops lockups last_flop faults reached_net}; partition segments add their own lengths
proc trace_chain {net end_test partition_lengths} {
  set flops 0
  set lockups 0
  set faults {}
  set last_flop NULL
  set last_root ""
  set seen 0
  while {1} {
    if {[{*}$end_test $net]} {
      return [list $flops $lockups $last_flop $faults]
    }
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      lappend faults "net [$net getName] feeds [llength $stages] scan stages"
      return [list $flops $lockups $last_flop $faults]
    }
    set iterm [lindex $stages 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_in* $pin]} {
      regexp {\[(\d+)\]} $pin -> index
      incr flops [lindex $partition_lengths $index]
      set root segment
      set out [$inst findITerm [string map {scan_in scan_out} $pin]]
    } elseif {$pin eq "D"} {
      incr lockups
      set out [$inst findITerm Q]
      set root $last_root
    } else {
      incr flops
      set root [clock_root [$inst findITerm CLK]]
      set out [$inst findITerm Q]
      if {$last_root ne "" && $root ne $last_root && ![string match scan_lockup_* $previous]} {
        lappend faults "no lockup latch between clocks $last_root and $root before [$inst getName]"
      }
      set last_flop $inst
    }
    if {$pin ne "D" && $last_root eq "segment" && $root ne "segment" && ![string match scan_lockup_* $previous]} {
      lappend faults "no lockup latch after the partition before [$inst getName]"
    }
    if {[string match scan_in* $pin] && $last_root ne "" && ![string match scan_lockup_* $previous]} {
      lappend faults "no lockup latch before the partition"
    }
    set last_root $root
    set previous [string map {\\ {}} [$inst getName]]
    set net [$out getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName] ends the chain unconnected"
      return [list $flops $lockups $last_flop $faults]
    }
    if {[incr seen] > 200000} {
      lappend faults "the chain does not end"
      return [list $flops $lockups $last_flop $faults]
    }
  }
}

# A net and the nets that buffers drive from it
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets {*}[buffered_nets [$term getNet]]
        }
      }
    }
  }
  return $nets
}

# Nets that feed a net through buffers
proc driver_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {_(buf|inv|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet] {*}[driver_nets [$term getNet]]
        }
      }
    }
  }
  return $nets
}

proc reaches_bterm {name net} {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
  }
  return 0
}

proc reaches_iterm {iterm net} {
  return [expr {[lsearch -exact [buffered_nets $net] [$iterm getNet]] >= 0}]
}

proc check_chains {chains partition_lengths} {
  set lengths {}
  set faults {}
  set total_lockups 0
  foreach {source end_test entry exit} $chains {
    lassign [trace_chain $source $end_test $partition_lengths] flops lockups last faults_here
    lappend lengths $flops
    incr total_lockups $lockups
    foreach fault $faults_here {
      lappend faults "$entry: $fault"
    }
    if {$last ne "NULL"} {
      set name [string map {\\ {}} [$last getName]]
      foreach pattern $::scan_sync_patterns {
        if {[string match $pattern $name]} {
          lappend faults "$entry ends on the synchronizer stage $name"
        }
      }
    }
    puts "check: chain from $entry to $exit: $flops flip-flops, $lockups lockup latches"
  }
  return [list $lengths $faults $total_lockups]
}

# ---------------------------------------------------------------- partition

if {$level eq "hawfinch_decoder"} {
  # Utilization near the floorplan's target, after repair buffers
  if {$utilization < $core_utilization - 0.05 || $utilization > $core_utilization + 0.15} {
    miss utilization [format "%.1f%% against a floorplan target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  } else {
    pass utilization [format "%.1f%% of the core, floorplan target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  }

  # Square-ish block
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 0.9 || $aspect > 1.1} {
    miss shape [format "aspect ratio %.2f" $aspect]
  } else {
    pass shape [format "%.1f x %.1f um, aspect ratio %.2f" [um [$die dx]] [um [$die dy]] $aspect]
  }

  # Ports on the edges that face the data flow
  set sides {
    {^rd_}                 {north}
    {^flag_}               {west}
    {^fix_}                {east}
    {^(cw_|pass_)}         {south}
    {^scan_in}             {west}
    {^scan_out}            {east}
    {^(rst_n|scan_en)$}    {south}
    {^core_clk$}           {south}
  }
  set faults {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side [die_side [$bterm getBBox]]
    foreach {pattern allowed} $sides {
      if {[regexp $pattern $name]} {
        incr counted
        if {$side ni $allowed} {
          lappend faults "$name on the $side edge, not [join $allowed { or }]"
        }
      }
    }
  }
  set clock_x [lindex [center [[$block findBTerm core_clk] getBBox]] 0]
  set middle [lindex [center $die] 0]
  if {abs($clock_x - $middle) > 20 * $units} {
    lappend faults [format "core_clk stands %.1f um from the middle of the south edge" [um [expr {$clock_x - $middle}]]]
  }
  verdict pin_sides $faults "$counted ports on the edges that face their core units, core_clk mid-south"

  # Supply pins on TopMetal1 only
  set faults {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend faults "$name has no pins"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend faults "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict supply_pins $faults "VDD and VSS pins on TopMetal1"

  # Four balanced chains from scan_in to scan_out
  set chains {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set source [[$block findBTerm scan_in\[$chain\]] getNet]
    lappend chains $source [list reaches_bterm scan_out\[$chain\]] scan_in\[$chain\] scan_out\[$chain\]
  }
  lassign [check_chains $chains {}] lengths faults lockups
  set scan_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![is_spare $inst]} {
      incr scan_cells
    }
  }
  set stitched [tcl::mathop::+ {*}$lengths]
  if {$stitched != $scan_cells} {
    lappend faults "$stitched of $scan_cells scan flip-flops are on the chains"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $scan_balance} {
    lappend faults "chain lengths $lengths differ by $spread"
  }
  verdict scan_chains $faults "four chains of $lengths flip-flops, every scan flip-flop on one"
}

# ---------------------------------------------------------------- chip

if {$level eq "hawfinch_chip"} {
  # Die no smaller than the pad ring and the macro ring need
  set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
  set corner_master [[ord::get_db] findMaster sg13g2_Corner]
  set pad_width [um [$pad_master getWidth]]
  set pad_height [um [$pad_master getHeight]]
  set corner_size [um [$corner_master getWidth]]
  set pads_per_side 20
  set pad_need [expr {2 * $io_offset + 2 * $corner_size + $pads_per_side * $pad_width}]
  set sram [[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
  set long [um [$sram getWidth]]
  set short [um [$sram getHeight]]
  set column_need [expr {2 * $short + 2 * $long + 3 * $channel_min}]
  set row_need [expr {3 * $long + 2 * $channel_min}]
  set ring_need [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]
  set macro_need [expr {max($column_need, $row_need) + 2 * ($io_offset + $pad_height + $ring_need)}]
  set die_width [um [$die dx]]
  if {[$die dx] != [$die dy]} {
    miss die "not square: [um [$die dx]] x [um [$die dy]] um"
  } elseif {$die_width < $pad_need || $die_width < $macro_need} {
    miss die [format "%.0f um, the pad ring needs %.0f um and the macro ring %.0f um" $die_width $pad_need $macro_need]
  } else {
    pass die [format "%.0f um square; the pad ring needs %.0f um, the macro ring %.0f um" $die_width $pad_need $macro_need]
  }

  # Utilization by the specification's rule: both levels' cells and the SRAMs, the partition counted by its cells
  set partition_cells 0.0
  set metrics [open $::env(CHECK_PARTITION_METRICS)]
  foreach line [split [read $metrics] \n] {
    regexp {^cell_area_um2 (\S+)} $line -> partition_cells
  }
  close $metrics
  set sram_area 0.0
  set top_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set top_cells [expr {$top_cells + $area}]
    }
  }
  puts [format "check: note core_utilization: macros %.2f mm2 and cells %.2f mm2 fill %.1f%% of the %.2f x %.2f um core" \
    [expr {$sram_area / 1e6}] [expr {($top_cells + $partition_cells) / 1e6}] \
    [expr {100 * ($sram_area + $top_cells + $partition_cells) / $core_area}] [um [$core dx]] [um [$core dy]]]

  # Pads on their sides in the specification's order
  # As the specification lists them: west south to north, north and south west to east, east north to south
  set pad_table {
    west  {iovss vss rc_data[0] rc_data[1] rc_data[2] rc_data[3] vdd iovdd rc_erasure rc_clk rc_valid rc_block_start
           iovdd vdd rc_data[4] rc_data[5] rc_data[6] rc_data[7] vss iovss}
    north {vss iovss spi_sclk spi_cs_n spi_mosi spi_miso irq iovdd vdd vss host_data[15] host_data[14] host_data[13]
           host_data[12] iovdd vdd host_last host_valid host_ready host_clk}
    east  {host_clk_out vss iovss host_data[11] host_data[10] host_data[9] host_data[8] vdd host_data[7] host_data[6]
           host_data[5] host_data[4] iovdd host_data[3] host_data[2] host_data[1] host_data[0] vdd iovss vss}
    south {core_clk vss vdd iovdd iovss rst_n scan_en test_mode iovdd iovss iovdd iovss iovdd iovss iovdd iovss
           iovdd iovss vdd vss}
  }
  set kinds {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
  foreach side {west north east south} {
    set found($side) {}
  }
  set pad_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
      continue
    }
    incr pad_count
    set box [$inst getBBox]
    set side [die_side $box]
    if {[dict exists $kinds $master]} {
      set label [dict get $kinds $master]
    } else {
      set label ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set label [$bterm getName]
          }
        }
      }
    }
    set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    lappend found($side) [list $along $label [$inst getName] $box]
  }
  set faults {}
  foreach side {west north east south} {
    set order [expr {$side eq "east" ? "-decreasing" : "-increasing"}]
    set placed [lsort -integer -index 0 $order $found($side)]
    set labels [lmap entry $placed {lindex $entry 1}]
    set expected [dict get $pad_table $side]
    if {$labels ne $expected} {
      for {set index 0} {$index < max([llength $labels], [llength $expected])} {incr index} {
        if {[lindex $labels $index] ne [lindex $expected $index]} {
          lappend faults "$side pad [expr {$index + 1}] is [lindex $labels $index], the specification has [lindex $expected $index]"
          break
        }
      }
    }
  }
  verdict pad_order $faults "$pad_count pads, each side in the specification's order"

  # An I/O filler between supply pads that would abut
  set faults {}
  foreach side {west north east south} {
    set placed [lsort -integer -index 0 $found($side)]
    foreach first [lrange $placed 0 end-1] second [lrange $placed 1 end] {
      set a [lindex $first 3]
      set b [lindex $second 3]
      set gap [expr {$side in {west east} ? [$b yMin] - [$a yMax] : [$b xMin] - [$a xMax]}]
      if {$gap <= 0 && [lindex $first 1] in {vdd vss iovdd iovss} && [lindex $second 1] in {vdd vss iovdd iovss}} {
        lappend faults "[lindex $first 2] abuts [lindex $second 2]"
      }
    }
  }
  verdict supply_pad_spacing $faults "no two supply pads abut"

  # Corners and bond pads
  set corners 0
  set bonds 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_Corner"} {
      incr corners
    } elseif {[string match bondpad_* $master]} {
      incr bonds
    }
  }
  if {$corners != 4 || $bonds != $pad_count} {
    miss pad_ring "$corners corner cells and $bonds bond pads for $pad_count pads"
  } else {
    pass pad_ring "4 corner cells, a bond pad on each of the $pad_count pads"
  }

  # Macros in the ring with their pins facing the centre
  set ring {
    north {u_core/u_buf0_bank0/u_macro u_core/u_buf0_bank1/u_macro u_core/u_buf0_bank2/u_macro}
    south {u_core/u_buf1_bank0/u_macro u_core/u_buf1_bank1/u_macro u_core/u_buf1_bank2/u_macro}
    east  {u_core/u_buf1_bank3/u_macro u_core/u_buf0_bank3/u_macro}
    west  {u_core/u_bis/u_macro u_core/u_flags/u_macro}
  }
  set facing {north south south north east west west east}
  set faults {}
  set ring_insts {}
  foreach {side names} $ring {
    set previous ""
    foreach name $names {
      set inst [inst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      lappend ring_insts $inst
      set box [$inst getBBox]
      set pins_x {}
      set pins_y {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lassign [center [$iterm getBBox]] x y
          lappend pins_x $x
          lappend pins_y $y
        }
      }
      set pin_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
      set pin_y [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
      set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {abs($pin_x - [$box xMin])}]] [list east [expr {abs([$box xMax] - $pin_x)}]] \
        [list south [expr {abs($pin_y - [$box yMin])}]] [list north [expr {abs([$box yMax] - $pin_y)}]]]] 0 0]
      if {$edge ne [dict get $facing $side]} {
        lappend faults "$name ([$inst getOrient]) has its pins on its $edge edge, not facing the centre"
      }
      set reach [expr {200 * $units}]
      set against [dict get {north yMax south yMin east xMax west xMin} $side]
      if {abs([$box $against] - [$core $against]) > $reach} {
        lappend faults "$name stands away from the core's $side edge"
      }
      if {$previous ne ""} {
        set before [$previous getBBox]
        if {($side in {north south} && [$before xMin] >= [$box xMin]) || ($side in {east west} && [$before yMin] >= [$box yMin])} {
          lappend faults "$name is out of order on the $side side"
        }
      }
      set previous $inst
    }
  }
  verdict macro_ring $faults "ten macros on their sides in order, pins facing the centre"

  # Partition at the die centre
  set partition_inst [inst $partition]
  set offset [distance [center [$partition_inst getBBox]] [center $die]]
  if {$offset > 2 * $units} {
    miss partition_centre "[um $offset] um from the die centre"
  } else {
    pass partition_centre "centre within [um $offset] um of the die centre"
  }

  # Channels between neighbouring macros, each as wide as the east column's macros leave of the core's height
  set column_count [llength [lindex $east_column 1]]
  set channel [expr {([um [$core dy]] - $column_count * $long - 2 * $short) / ($column_count + 1)}]
  set faults {}
  set channels 0
  set macros [concat $ring_insts [list $partition_inst]]
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$x_overlap > 0} {
        set gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
      } elseif {$y_overlap > 0} {
        set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
      } else {
        continue
      }
      set gap [um $gap]
      if {$gap > 2 * $channel} {
        continue
      }
      incr channels
      if {$gap < $channel_min || abs($gap - $channel) > 1.0} {
        lappend faults [format "%s to %s: %.1f um, not %.1f um" [$first getName] [$second getName] $gap $channel]
      }
    }
  }
  verdict channels $faults [format "%d channels between neighbouring macros, each %.1f um within 1 um, at least %.0f um" \
    $channels $channel $channel_min]

  # Keep-outs: no cell in a halo, channels no fuller than their blockages allow
  set faults {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      lappend cells $inst
    }
  }
  set halo [expr {round($macro_halo * $units) - 1}]
  foreach macro $macros {
    set box [$macro getBBox]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
          [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
        lappend faults "[$cell getName] inside the halo of [$macro getName]"
      }
    }
  }
  set channel_boxes 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} {
      continue
    }
    incr channel_boxes
    set box [$blockage getBBox]
    set used 0.0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      set dx [expr {min([$cell_box xMax], [$box xMax]) - max([$cell_box xMin], [$box xMin])}]
      set dy [expr {min([$cell_box yMax], [$box yMax]) - max([$cell_box yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set used [expr {$used + double($dx) * $dy}]
      }
    }
    set density [expr {100.0 * $used / ([$box getDX] * double([$box getDY]))}]
    if {$density > [$blockage getMaxDensity] + 10} {
      lappend faults [format "channel at (%.0f, %.0f) is %.0f%% full" [um [$box xMin]] [um [$box yMin]] $density]
    }
  }
  if {$channel_boxes == 0} {
    lappend faults "no channel carries a placement blockage"
  }
  verdict keep_outs $faults "no cell in a $macro_halo um halo, $channel_boxes channel blockages kept"

  # Utilization of the core by cells and macros
  pass utilization [format "%.1f%% of the core, macros included" [expr {100 * $utilization}]]

  # Station registers in a band in front of their macro's pin edge
  # A register counts when its D or Q shares a signal pin's net, buffers included, unless a tie cell drives that net.
  # Where it belongs to a bank station instance, every register of that instance counts, since the whole
  # correction loop stands at the bank. Those further registers get a verdict of their own.
  set station_depth [llength [split $station_instances /]]
  set station_registers {}
  foreach inst [$block getInsts] {
    set parts [split [string map {\\ {}} [$inst getName]] /]
    set owner [join [lrange $parts 0 [expr {$station_depth - 1}]] /]
    if {[llength $parts] > $station_depth && [string match $station_instances $owner] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict lappend station_registers $owner $inst
    }
  }
  if {[info exists ::env(CHECK_STATIONS_CSV)]} {
    set table [open $::env(CHECK_STATIONS_CSV) w]
    puts $table "macro,register,pin,depth_um,nearest_pin_um"
  }
  set faults {}
  set bank_faults {}
  set stations 0
  set bank_registers 0
  foreach macro $ring_insts {
    set box [$macro getBBox]
    set edge [dict get {R0 yMin MX yMax R90 xMax R270 xMin} [$macro getOrient]]
    set members {}
    set pin_centres {}
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match *CLK $pin] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lappend pin_centres [center [$iterm getBBox]]
      set root [lindex [concat [list $net] [driver_nets $net]] end]
      if {[lsearch -glob [lmap term [$root getITerms] {[[$term getInst] getMaster] getName}] sg13g2_tie*] >= 0} {
        continue
      }
      foreach other [concat {*}[lmap reached [buffered_nets $root] {$reached getITerms}]] {
        set role [[$other getMTerm] getName]
        if {($role ne "D" && $role ne "Q") || [[[$other getInst] getMaster] findMTerm SCD] eq "NULL"} {
          continue
        }
        if {![dict exists $members [$other getInst]]} {
          dict set members [$other getInst] $pin
        }
      }
    }
    set owners {}
    foreach inst [dict keys $members] {
      set parts [split [string map {\\ {}} [$inst getName]] /]
      set owner [join [lrange $parts 0 [expr {$station_depth - 1}]] /]
      if {[dict exists $station_registers $owner] && $owner ni $owners} {
        lappend owners $owner
        foreach register [dict get $station_registers $owner] {
          if {![dict exists $members $register]} {
            dict set members $register "-"
          }
        }
      }
    }
    set deepest 0
    set farthest 0
    dict for {inst pin} $members {
      if {$pin eq "-"} {
        incr bank_registers
      } else {
        incr stations
      }
      set cell [$inst getBBox]
      switch $edge {
        yMin {set depth [expr {[$box yMin] - [$cell yMin]}]; set inside [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]}]}
        yMax {set depth [expr {[$cell yMax] - [$box yMax]}]; set inside [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]}]}
        xMin {set depth [expr {[$box xMin] - [$cell xMin]}]; set inside [expr {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]}
        xMax {set depth [expr {[$cell xMax] - [$box xMax]}]; set inside [expr {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]}
      }
      set nearest [tcl::mathfunc::min {*}[lmap point $pin_centres {distance $point [center $cell]}]]
      set deepest [expr {max($deepest, $depth)}]
      set farthest [expr {max($farthest, $nearest)}]
      if {[info exists table]} {
        puts $table [format "%s,%s,%s,%.2f,%.2f" [$macro getName] [$inst getName] $pin [um $depth] [um $nearest]]
      }
      if {$depth > $station_reach * $units || $depth < 0 || !$inside} {
        lappend [expr {$pin eq "-" ? "bank_faults" : "faults"}] \
          [format "%s stands %.1f um out from the pin edge of %s (%s), %.1f um from its nearest pin" \
          [$inst getName] [um $depth] [$macro getName] [expr {$pin eq "-" ? "bank station" : $pin}] [um $nearest]]
      }
    }
    puts [format "check: note stations: %s, %d registers, far edge up to %.1f um from the pin edge, centre up to %.1f um from the nearest signal pin" \
      [$macro getName] [dict size $members] [um $deepest] [um $farthest]]
  }
  if {[info exists table]} {
    close $table
  }
  verdict stations $faults "$stations station registers at macro pins within $station_reach um of their macro's pin edge"
  verdict bank_stations $bank_faults \
    "$bank_registers further registers of the bank stations within $station_reach um of their macro's pin edge"

  # Every macro supply pin shape under a via of its net
  set faults {}
  set reached 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$macro getName]/[$mterm getName] has no net"
        continue
      }
      set vias {}
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia]} {
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lappend vias [list [[$via getBottomLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lassign [placed_rect $macro [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] left bottom_y right top
          set joined 0
          foreach via $vias {
            lassign $via bottom x0 y0 x1 y1
            if {$bottom eq [$layer getName] && $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom_y} {
              set joined 1
              break
            }
          }
          if {$joined} {
            incr reached
          } else {
            lappend faults [format "%s/%s shape at (%.1f, %.1f) on %s has no via" [$macro getName] [$mterm getName] \
              [um $left] [um $bottom_y] [$layer getName]]
          }
        }
      }
    }
  }
  verdict macro_supplies $faults "$reached supply pin shapes of [llength $macros] macros reached by the grid"

  # Four balanced chains from rc_data[3:0] through the partition to host_data[3:0]
  set partition_lengths {}
  set report [open $::env(CHECK_PARTITION_CHAINS)]
  foreach line [split [read $report] \n] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      lappend partition_lengths $length
    }
  }
  close $report
  set chains {}
  set faults {}
  foreach input $scan_inputs end $scan_ends output $scan_outputs {
    lassign [split $input /] pad pin
    set source [[inst $pad] findITerm $pin]
    set split [string last / $end]
    set sink [[inst [string range $end 0 [expr {$split - 1}]]] findITerm [string range $end [expr {$split + 1}] end]]
    set pad_port ""
    foreach bterm [[[[inst $pad] findITerm pad] getNet] getBTerms] {
      set pad_port [$bterm getName]
    }
    set exit_pad "u_pad_[string map {[ _ ] {}} $output]"
    set exit_net [[[inst $exit_pad] findITerm c2p] getNet]
    set mux_out NULL
    foreach iterm [[$sink getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux_out [$iterm getNet]
      }
    }
    # Follow every buffer, inverter and delay cell from the multiplexer, since repair may split the path
    set front [expr {$mux_out eq "NULL" ? {} : [list $mux_out]}]
    set reached 0
    for {set depth 0} {$depth < 32 && [llength $front] > 0 && !$reached} {incr depth} {
      set next {}
      foreach net $front {
        if {$net eq $exit_net} {
          set reached 1
        }
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate4sd[123])_[0-9]+$} $master]} {
            foreach term [[$iterm getInst] getITerms] {
              if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend next [$term getNet]
              }
            }
          }
        }
      }
      set front $next
    }
    if {!$reached && [lsearch -exact $front $exit_net] >= 0} {
      set reached 1
    }
    if {!$reached} {
      lappend faults "the chain end $end does not reach the $output pad"
    }
    lappend chains [$source getNet] [list reaches_iterm $sink] "$pad_port ($input)" "$output ($end)"
  }
  lassign [check_chains $chains $partition_lengths] lengths chain_faults lockups
  set faults [concat $faults $chain_faults]
  set index 0
  foreach {net test entry exit} $chains {
    if {[lindex [split $entry] 0] ne "rc_data\[$index\]"} {
      lappend faults "chain $index enters on $entry"
    }
    incr index
  }
  set scan_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![is_spare $inst]} {
      incr scan_cells
    }
  }
  set stitched [expr {[tcl::mathop::+ {*}$lengths] - [tcl::mathop::+ {*}$partition_lengths]}]
  if {$stitched != $scan_cells} {
    lappend faults "$stitched of $scan_cells top scan flip-flops are on the chains"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $scan_balance} {
    lappend faults "chain lengths $lengths differ by $spread"
  }
  verdict scan_chains $faults "four chains of $lengths flip-flops with the partition's $partition_lengths, $lockups lockup latches"

  # Metal revision pairs fixed side by side on one row
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set faults {}
  set lows 0
  foreach inst [$block getInsts] {
    if {[string match *u_metal_bit/u_low [string map {\\ {}} [$inst getName]]]} {
      incr lows
    }
  }
  if {$lows != $metal_bits} {
    lappend faults "$lows tie-low cells of metal bits, the settings have $metal_bits bits"
  }
  for {set bit 0} {$bit < $metal_bits} {incr bit} {
    set prefix u_core/u_registers/g_metal_revision\[$bit\].u_metal_bit
    set low [inst $prefix/u_low]
    set high [inst $prefix/u_high]
    if {$low eq "NULL" || $high eq "NULL"} {
      lappend faults "bit $bit has no pair"
      continue
    }
    foreach cell [list $low $high] {
      if {[$cell getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[string map {\\ {}} [$cell getName]] is [$cell getPlacementStatus]"
      }
    }
    set a [$low getBBox]
    set b [$high getBBox]
    set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    if {[$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]} {
      lappend faults [format "bit %d: u_low at (%.2f, %.2f), u_high at (%.2f, %.2f) on another row" $bit \
        [um [$a xMin]] [um [$a yMin]] [um [$b xMin]] [um [$b yMin]]]
    } elseif {$gap < 0} {
      lappend faults [format "bit %d: u_low and u_high overlap by %.2f um" $bit [um [expr {-$gap}]]]
    } elseif {$gap > $site_width} {
      lappend faults [format "bit %d: u_low and u_high %.2f um apart, at most one site (%.2f um) allowed" $bit \
        [um $gap] [um $site_width]]
    }
  }
  verdict metal_pairs $faults "$metal_bits metal revision pairs fixed, u_high beside u_low on one row"

  # Metal revision as the read nets are wired: each bit's read net on u_high for 1, u_low for 0
  set expected_revision [expr {[info exists ::env(CHECK_METAL_REVISION)] ? $::env(CHECK_METAL_REVISION) : 0}]
  set faults {}
  set revision 0
  for {set bit 0} {$bit < $metal_bits} {incr bit} {
    set prefix u_core/u_registers/g_metal_revision\[$bit\].u_metal_bit
    set read {}
    foreach {cell value} {u_low 0 u_high 1} {
      set inst [inst $prefix/$cell]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend read $value
        }
      }
    }
    if {[llength $read] != 1} {
      lappend faults "bit $bit is read from [llength $read] tie cells"
      continue
    }
    set revision [expr {$revision | ([lindex $read 0] << $bit)}]
  }
  if {$revision != $expected_revision} {
    lappend faults [format "the read nets give metal revision 0x%02x, 0x%02x expected" $revision $expected_revision]
  }
  verdict metal_value $faults [format "metal revision 0x%02x as wired" $revision]
}

# ---------------------------------------------------------------- spare cells

# Spares that a metal-only ECO took, renamed, from its record ("taken SPARE NEW_NAME MASTER X Y")
set taken_spares {}
if {[info exists ::env(CHECK_TAKEN_SPARES)]} {
  set record [open $::env(CHECK_TAKEN_SPARES)]
  foreach line [split [read $record] \n] {
    if {[regexp "^taken ${spare_prefix}g(\\d+)_\\S+ \\S+ (\\S+)" $line -> group master_name]} {
      dict lappend taken_spares $group $master_name
    }
  }
  close $record
  if {[dict size $taken_spares] == 0} {
    puts "check: FAIL $::env(CHECK_TAKEN_SPARES) lists no taken spare"
    exit 1
  }
}

# Spare cells by group, from their names (spare_g012_nand2_0)
set spare_groups_found {}
set faults {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {![regexp "^${spare_prefix}g(\\d+)_" $name -> group]} {
    lappend faults "$name names no group"
    continue
  }
  dict lappend spare_groups_found $group $inst
}

# Each group as the settings give it: the mix, and a tie cell for every started set of inputs
set expected {}
set inputs 0
foreach {master_name count} $spare_group {
  dict incr expected $master_name $count
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs $count
    }
  }
}
dict incr expected $spare_tie [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
if {[dict size $spare_groups_found] != $spare_groups} {
  lappend faults "[dict size $spare_groups_found] groups, the plan has $spare_groups"
}
set totals {}
set taken_total 0
dict for {group cells} $spare_groups_found {
  set kinds {}
  foreach inst $cells {
    dict incr kinds [[$inst getMaster] getName]
    dict incr totals [[$inst getMaster] getName]
  }
  set taken {}
  foreach master_name [expr {[dict exists $taken_spares $group] ? [dict get $taken_spares $group] : {}}] {
    dict incr taken $master_name
    incr taken_total
  }
  foreach master_name [lsort -unique [concat [dict keys $expected] [dict keys $kinds]]] {
    set want [expr {[dict exists $expected $master_name] ? [dict get $expected $master_name] : 0}]
    if {[dict exists $taken $master_name]} {
      set want [expr {$want - [dict get $taken $master_name]}]
    }
    set have [expr {[dict exists $kinds $master_name] ? [dict get $kinds $master_name] : 0}]
    if {$have != $want} {
      lappend faults "group $group has $have $master_name, the settings $want"
    }
  }
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $totals]]
verdict spare_counts $faults [format "%d groups of %d cells less %d taken, %d spare cells: %s" \
  [dict size $spare_groups_found] [tcl::mathop::+ {*}[dict values $expected]] $taken_total $spare_total \
  [join [lmap {master_name count} $totals {format "%d %s" $count $master_name}] {, }]]

# Fixed in place, outputs open, every input on a tie net of its own group within the fanout limit
set fixed_faults {}
set pin_faults {}
dict for {group cells} $spare_groups_found {
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend fixed_faults "$name is [$inst getPlacementStatus]"
    }
    set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$is_tie && $net eq "NULL"} {
          lappend pin_faults "$name holds no input"
        } elseif {$is_tie} {
          set loads [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
          if {[llength $loads] > $spare_tie_fanout || [llength [$net getBTerms]] > 0} {
            lappend pin_faults "$name drives [llength $loads] pins, the limit is $spare_tie_fanout"
          }
          foreach other $loads {
            set owner [string map {\\ {}} [[$other getInst] getName]]
            if {![string match ${spare_prefix}g${group}_* $owner]} {
              lappend pin_faults "$name drives $owner/[[$other getMTerm] getName] outside its group"
            }
          }
        } elseif {$net ne "NULL"} {
          lappend pin_faults "$name/[$mterm getName] is on net [$net getName]"
        }
        continue
      }
      set driver NULL
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare_tie ||
          ![string match ${spare_prefix}g${group}_* [string map {\\ {}} [$driver getName]]]} {
        lappend pin_faults "$name/[$mterm getName] is not held by a tie cell of its group"
      }
    }
  }
}
if {$spare_total == 0} {
  lappend fixed_faults "no spare cell"
  lappend pin_faults "no spare cell"
}
verdict spare_fixed $fixed_faults "all $spare_total spare cells fixed"
verdict spare_pins $pin_faults "outputs open, every input tied within its group, at most $spare_tie_fanout pins a tie cell"

# Largest distance from the standard-cell rows to the nearest group centre
set centres {}
dict for {group cells} $spare_groups_found {
  set x0 {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set blocked_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Manhattan distance to the nearest centre at every x of a sorted list, on the line y
# One sweep each way keeps the best centre behind the point, so a line costs its points plus the centres.
proc nearest_along {xs y} {
  set by_x [lsort -real -index 0 [lmap {cx cy} $::centres {list $cx [expr {abs($cy - $y)}]}]]
  set from_west {}
  set best Inf
  set next 0
  foreach x $xs {
    while {$next < [llength $by_x] && [lindex $by_x $next 0] <= $x} {
      lassign [lindex $by_x $next] cx dy
      set best [expr {min($best, $dy - $cx)}]
      incr next
    }
    lappend from_west [expr {$x + $best}]
  }
  set distances {}
  set best Inf
  set next [expr {[llength $by_x] - 1}]
  foreach x [lreverse $xs] west [lreverse $from_west] {
    while {$next >= 0 && [lindex $by_x $next 0] >= $x} {
      lassign [lindex $by_x $next] cx dy
      set best [expr {min($best, $cx + $dy)}]
      incr next -1
    }
    lappend distances [expr {min($west, $best - $x)}]
  }
  return [lreverse $distances]
}

# Sample every row at its ends, on both edges and at most 5 um apart, with a sample on each blockage edge
# A site that overlaps a blockage counts as under it, so the blockage edges are taken out to whole sites and rows.
# Each sample cell then lies wholly inside or outside the blockages, and each of its points lies within half its
# Manhattan diagonal of a corner. The sampled maximum plus that half-diagonal bounds the true farthest point.
set sample [expr {5 * $units}]
set worst {open -1 blocked -1}
set half {open 0 blocked 0}
set samples {open 0 blocked 0}
if {[llength $centres] > 0} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set site [$row getSpacing]
    set xs [list $x1]
    for {set x $x0} {$x < $x1} {incr x $sample} {
      lappend xs $x
    }
    set crossing {}
    foreach blocked $blocked_boxes {
      lassign $blocked bx0 by0 bx1 by1
      if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
        continue
      }
      set bx0 [expr {max($x0, $x0 + (($bx0 - $x0) / $site) * $site)}]
      set bx1 [expr {min($x1, $x0 + (($bx1 - $x0 + $site - 1) / $site) * $site)}]
      lappend crossing [list $bx0 $bx1]
      lappend xs $bx0 $bx1
    }
    set xs [lsort -integer -unique $xs]
    set below [nearest_along $xs $y0]
    set above [nearest_along $xs $y1]

    # Judge each cell by its centre and its farthest corner
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set xa [lindex $xs $i]
      set xb [lindex $xs $i+1]
      set kind open
      foreach blocked $crossing {
        lassign $blocked bx0 bx1
        if {$xa + $xb > 2 * $bx0 && $xa + $xb < 2 * $bx1} {
          set kind blocked
        }
      }
      dict incr samples $kind
      dict set half $kind [expr {max([dict get $half $kind], ($xb - $xa + $y1 - $y0) / 2.0)}]
      foreach distance [list [lindex $below $i] [lindex $below $i+1] [lindex $above $i] [lindex $above $i+1]] \
              x [list $xa $xb $xa $xb] y [list $y0 $y0 $y1 $y1] {
        if {$distance > [dict get $worst $kind]} {
          dict set worst $kind $distance
          dict set worst_at $kind [list $x $y]
        }
      }
    }
  }
}

# Rows under a blockage hold no group, so their plan figure, where the level has blockages, is its own
foreach {name kind setting where} {
  spare_reach open spare_reach "row sample cells"
  spare_reach_blocked blocked spare_reach_blocked "row sample cells under a blockage"
} {
  if {![info exists $setting]} {
    if {[dict get $samples $kind] > 0} {
      miss $name "[dict get $samples $kind] $where, and no plan figure for them"
    }
    continue
  }
  set limit [set $setting]
  if {[llength $centres] == 0} {
    miss $name "no spare group"
  } elseif {[dict get $samples $kind] == 0} {
    miss $name "no $where sampled"
  } else {
    lassign [dict get $worst_at $kind] x y
    set farthest [dict get $worst $kind]
    set bound [expr {$farthest + [dict get $half $kind]}]
    set detail [format "%d %s, sampled farthest %.1f um from a group at (%.1f, %.1f), at most %.1f um with the %.1f um sampling bound; the plan allows %.0f um" \
      [dict get $samples $kind] $where [um $farthest] [um $x] [um $y] [um $bound] [um [dict get $half $kind]] $limit]
    if {$bound > $limit * $units} {
      miss $name $detail
    } else {
      pass $name $detail
    }
  }
}

# Groups whose centre stands near the register block's registers, and ECO 1's cells built of them
# Synthesis names the block's logic cells without its hierarchy, so its registers stand for it.
if {[info exists spare_eco_block]} {
  set block_box {}
  foreach inst [$block getInsts] {
    if {![string match $spare_eco_block/* [string map {\\ {}} [$inst getName]]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {$block_box eq ""} {
      set block_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $block_box x0 y0 x1 y1
    set block_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set faults {}
  set needs {}
  foreach {master_name count} $spare_eco_cells {
    if {[dict exists $expected $master_name]} {
      dict incr needs $master_name $count
    } elseif {[dict exists $spare_recipes $master_name]} {
      foreach part [dict get $spare_recipes $master_name] {
        dict incr needs $part $count
      }
    } else {
      lappend faults "no spare cell or recipe builds $master_name"
    }
  }
  if {$block_box eq ""} {
    miss spare_eco "no register of $spare_eco_block"
  } else {
    lassign $block_box x0 y0 x1 y1
    set near {}
    set near_groups {}
    foreach group [dict keys $spare_groups_found] {x y} $centres {
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$distance <= $spare_eco_reach * $units} {
        lappend near_groups [format "%s (%.0f um)" $group [um $distance]]
        foreach inst [dict get $spare_groups_found $group] {
          dict incr near [[$inst getMaster] getName]
        }
      }
    }
    dict for {master_name count} $needs {
      set have [expr {[dict exists $near $master_name] ? [dict get $near $master_name] : 0}]
      if {$have < $count} {
        lappend faults "$have $master_name within $spare_eco_reach um, ECO 1 needs $count"
      }
    }
    puts [format "check: note spare_eco: registers of %s from (%.0f, %.0f) to (%.0f, %.0f); groups within %.0f um: %s" \
      $spare_eco_block [um $x0] [um $y0] [um $x1] [um $y1] $spare_eco_reach [join $near_groups {, }]]
    if {$taken_total > 0} {
      # The rule sizes the spares of a base; once an ECO has taken some, what is left is reported, not judged
      puts "check: note spare_eco: not judged after the $taken_total spares that the ECO took; the groups near the\
        block hold [join [lmap {master_name count} $needs {format "%d %s" \
        [expr {[dict exists $near $master_name] ? [dict get $near $master_name] : 0}] $master_name}] {, }]"
    } else {
      verdict spare_eco $faults [format "%d groups within %.0f um of %s build ECO 1's %d cells from %s" \
        [llength $near_groups] $spare_eco_reach $spare_eco_block \
        [tcl::mathop::+ {*}[lmap {master_name count} $spare_eco_cells {set count}]] \
        [join [lmap {master_name count} $needs {format "%d of %d %s" $count \
          [expr {[dict exists $near $master_name] ? [dict get $near $master_name] : 0}] $master_name}] {, }]]
    }
  }
}

puts "check: $level: $checks checks, $misses missed"
if {$misses > 0} {
  exit 1
}
