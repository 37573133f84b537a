# Long-bus report

source $::env(FLOW_DIR)/chip/settings.tcl

proc fail {message} {
  puts "bus: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

set def_path $::env(BUS_DEF)
set spef_path [expr {[info exists ::env(BUS_SPEF)] ? $::env(BUS_SPEF) : ""}]
set stage [file rootname [file tail $def_path]]
set known_stages {placed cts grt route eco final}
if {[lsearch -exact $known_stages $stage] < 0} {
  fail "$def_path is not the DEF of a stage ([join $known_stages {, }])"
}
set inputs [concat $::env(LEF_FILES) $::env(BUS_SLOW_LIBS) $::env(BUS_FAST_LIBS) $def_path $::env(BUS_SDC)]
if {$spef_path ne ""} {
  lappend inputs [string map {% slow} $spef_path] [string map {% fast} $spef_path]
}
foreach path $inputs {
  require_file $path
}
puts "bus: $stage stage of hawfinch_chip from $def_path, commit $::env(BUS_COMMIT)"

# Read the kit, the partition's views and both corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(BUS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BUS_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Read the DEF through a copy that gives soft partial blockages their density alone
# This OpenROAD's DEF reader rejects SOFT and PARTIAL on one blockage, which the layout tool writes;
# placement blockages take no part in this report.
file mkdir $::env(BUS_DIR)
set readable_def [file join $::env(BUS_DIR) $stage.def]
set file [open $def_path]
set text [read $file]
close $file
set file [open $readable_def w]
puts -nonewline $file [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} $text]
close $file
unset text
if {[catch {read_def $readable_def} message]} {
  fail "cannot read $def_path: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find out whether the signal nets carry wires
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$wired_nets > 0}]

# Constrain the functional mode, with clocks propagated behind the tree and ideal before it
# Before the tree only the forwarded clocks are propagated, as in the placement reports.
set ::clock_tree_built [expr {$stage ne "placed"}]
tee -variable sdc_messages [list read_sdc $::env(BUS_SDC)]
set complaints [lsearch -all -inline -regexp [split $sdc_messages \n] {\[(WARNING|ERROR)}]
if {[llength $complaints]} {
  fail "the constraints do not read cleanly: [join $complaints {; }]"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set_propagated_clock [get_clocks $forwarded_clocks]
  set clocks ideal
}

# Take the extracted wires, or estimate them from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
# A % in the path stands for the corner, so that each corner reads its own extraction
if {$spef_path ne ""} {
  set spef_warnings 0
  foreach corner {slow fast} {
    set corner_spef [string map [list % $corner] $spef_path]
    tee -variable spef_messages [list read_spef -corner $corner $corner_spef]
    if {[regexp {\[ERROR} $spef_messages]} {
      fail "cannot read $corner_spef"
    }
    incr spef_warnings [llength [lsearch -all [split $spef_messages \n] {*\[WARNING*}]]
  }
  if {$spef_warnings} {
    puts "bus: $spef_warnings warnings reading $spef_path, so every net of a segment is checked for parasitics below"
  }
  set wires "extracted ($spef_path)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "bus: [expr {$routed ? "routed, $wired_nets signal nets with wires" : "not routed"}], wires $wires, clocks $clocks"

# Segments: bus, from, to, start register patterns, end register patterns
set stations {}
foreach buffer {0 1} {
  foreach bank {0 1 2 3} {
    lappend stations $buffer u_buf${buffer}_station$bank
  }
}
set segments {}
foreach {buffer station} $stations {
  lappend segments [list "Read, buffer $buffer" $station "bank-pair select" \
                      u_core/$station/read_data* u_core/u_scan_sequencer/rd_data*]
}
foreach {buffer station} $stations {
  lappend segments \
    [list "Correction, buffer $buffer" distributor "$station merge" \
       u_core/u_correction_distributor/bank_pattern* u_core/$station/merge_pattern*] \
    [list "Correction, buffer $buffer" "$station merge" "$station port B" \
       u_core/$station/merge_pattern* u_core/$station/port_b_data*]
}
foreach {buffer station} $stations {
  lappend segments [list "Port A command, buffer $buffer" "scan sequencer" $station \
                      u_core/u_scan_sequencer/bank_command_* u_core/$station/port_a_*]
}
foreach {buffer station} $stations {
  lappend segments [list "Port A command, buffer $buffer" "$station port_a_fix" "$station read_fix" \
                      u_core/$station/port_a_fix* u_core/$station/read_fix*]
}
foreach {buffer station} $stations {
  lappend segments [list "Deinterleaver write, buffer $buffer" deinterleaver $station \
                      u_core/u_deinterleaver/dil_bank_wr_* u_core/$station/port_b_*]
}
foreach {buffer station} $stations {
  lappend segments [list "Drain read, buffer $buffer" $station "drain capture" \
                      u_core/$station/read_data* u_core/drain_rd_data*]
}
lappend segments [list "Drain read" "drain capture" drain u_core/drain_rd_data* u_core/u_drain/word_data*]
foreach {buffer station} $stations {
  lappend segments [list "Drain address, buffer $buffer" drain $station \
                      u_core/u_drain/drain_rd_* u_core/$station/port_a_*]
}
lappend segments \
  [list "Flag read" "flag port" "flag word register" u_core/u_flag_port/read_data* u_core/u_scan_sequencer/flag_rd_word*] \
  [list "Flag read" "scan sequencer" "flag read request" u_core/u_scan_sequencer/flag_read_* u_core/u_flag_port/next_read_*] \
  [list "Flag read" "flag read request" "flag port" u_core/u_flag_port/next_read_* u_core/u_flag_port/port_a_*] \
  [list "Flag write" deinterleaver "flag port" u_core/u_deinterleaver/dil_flag_wr_* u_core/u_flag_port/port_b_*] \
  [list "Flag write" "partition edge" "flag update input" u_core/flag_wr_*_q* u_core/u_flag_port/incoming_*] \
  [list "Flag write" "flag update input" "flag queue" u_core/u_flag_port/incoming_* u_core/u_flag_port/queue_*] \
  [list "Flag write" "flag queue" "flag port" u_core/u_flag_port/queue_* u_core/u_flag_port/port_b_*] \
  [list "Burst indicators" "u_bis port" "bank-pair select" u_core/bis_data* u_core/u_scan_sequencer/rd_data*] \
  [list "Burst indicators" "scan sequencer" "u_bis port" u_core/u_scan_sequencer/bis_read_* u_core/bis_port_a_*] \
  [list "Burst indicators" deinterleaver "u_bis port" u_core/u_deinterleaver/dil_bis_wr_* u_core/bis_port_b_*]

# Search any further segments first, so that a test of a bad pattern ends early
if {[info exists ::env(BUS_EXTRA_SEGMENTS)]} {
  set segments [concat $::env(BUS_EXTRA_SEGMENTS) $segments]
}

# Partition-edge groups: bus, pin name prefix on the partition, directions
set edge_groups {
  {"Partition rd_" rd_ {input output}}
  {"Partition fix_" fix_ {output input}}
  {"Partition flag_" flag_ {input output}}
  {"Partition cw_" cw_ output}
  {"Partition pass_" pass_ input}
}
if {[info exists ::env(BUS_EXTRA_EDGE_GROUPS)]} {
  set edge_groups [concat $::env(BUS_EXTRA_EDGE_GROUPS) $edge_groups]
}

# Tell registers from the cells between them, and place a group of registers
proc sequential {cell} {
  string match sg13g2_*df* [get_property $cell ref_name]
}

proc center {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $cells]
  list [expr {$x / $count / $::units}] [expr {$y / $count / $::units}]
}

proc pin_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed pin_x pin_y
    if {!$placed} {
      fail "pin [get_full_name $pin] has no shape"
    }
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  list [expr {$x / $count / $::units}] [expr {$y / $count / $::units}]
}

# Give the largest Manhattan distance between a partition pin and a register that it reaches
proc farthest {pins direction} {
  set largest {0.0 "" ""}
  foreach pin $pins {
    lassign [pin_center [list $pin]] pin_x pin_y
    if {$direction eq "input"} {
      set cells [get_fanin -to $pin -flat -only_cells -startpoints_only -trace_arcs enabled]
    } else {
      set cells [get_fanout -from $pin -flat -only_cells -endpoints_only -trace_arcs enabled]
    }
    foreach cell $cells {
      if {[sequential $cell]} {
        lassign [center [list $cell]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > [lindex $largest 0]} {
          set largest [list $distance [get_full_name $pin] [get_full_name $cell]]
        }
      }
    }
  }
  return $largest
}

# Give the largest distance of a register from the partition's outline, the larger of its x and y gaps
proc outline_distance {cells} {
  set box $::partition_box
  set largest 0.0
  foreach cell $cells {
    lassign [center [list $cell]] x y
    set gap_x [expr {max([$box xMin] / double($::units) - $x, $x - [$box xMax] / double($::units), 0.0)}]
    set gap_y [expr {max([$box yMin] / double($::units) - $y, $y - [$box yMax] / double($::units), 0.0)}]
    set largest [expr {max($largest, $gap_x, $gap_y)}]
  }
  return $largest
}

proc name_set {objects} {
  set names {}
  foreach object $objects {
    dict set names [get_full_name $object] $object
  }
  return $names
}

proc driven_nets {pins} {
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Give register names by bus, with a count of bits each
proc register_groups {cells} {
  set groups {}
  foreach cell $cells {
    regsub {\[[0-9]+\]$} [regsub {\$.*$} [get_full_name $cell] {}] {} base
    dict incr groups $base
  }
  join [lmap {base count} $groups {string cat $base : $count}] " "
}

proc unit_label {cells} {
  set units {}
  foreach cell $cells {
    set parent [file dirname [get_full_name $cell]]
    dict set units [expr {$parent eq "u_core" ? "u_core" : [file tail $parent]}] 1
  }
  join [lsort [dict keys $units]] " and "
}

# Find each segment's registers and the cells and nets between them
# A cell is on the segment when it is in the fanout of a start register and the fanin of an end register.
set found {}
foreach segment $segments {
  lassign $segment bus from to start_patterns end_patterns
  set label "$bus, $from to $to"
  set starts {}
  set ends {}
  foreach pattern $start_patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      fail "$label: no register matches $pattern"
    }
    lappend starts {*}$cells
  }
  foreach pattern $end_patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      fail "$label: no register matches $pattern"
    }
    lappend ends {*}$cells
  }
  set start_pins [get_pins -of_objects $starts -filter "direction == output"]
  set end_pins [get_pins -of_objects $ends -filter "lib_pin_name == D"]
  if {![llength $end_pins]} {
    fail "$label: the end registers have no D pins"
  }

  set fanin [name_set [get_fanin -to $end_pins -flat -only_cells -trace_arcs enabled]]
  set fanout [name_set [get_fanout -from $start_pins -flat -only_cells -trace_arcs enabled]]
  set launching [lmap cell $starts {expr {[dict exists $fanin [get_full_name $cell]] ? $cell : [continue]}}]
  set capturing [lmap cell $ends {expr {[dict exists $fanout [get_full_name $cell]] ? $cell : [continue]}}]
  if {![llength $launching] || ![llength $capturing]} {
    fail "$label: no path from $start_patterns to $end_patterns"
  }
  set between {}
  dict for {name cell} $fanout {
    if {[dict exists $fanin $name] && ![sequential $cell]} {
      lappend between $cell
    }
  }

  set nets [driven_nets [get_pins -of_objects [concat $launching $between] -filter "direction == output"]]
  lappend found [dict create bus $bus from $from to $to kind registers launching $launching capturing $capturing \
                   start_pins {} end_pins [get_pins -of_objects $capturing -filter "lib_pin_name == D"] \
                   between $between nets $nets pins 0 open_pins 0 registers {}]
  puts "bus: found $label, [llength $launching] start and [llength $capturing] end registers, [llength $between] cells between"
}

# Find each partition-edge group's pins, the chip registers in their fanin or fanout, and the cells between
# The partition is a macro here, so a path ends at an input pin's setup and hold checks or starts at an output pin.
set macro [get_cells $partition]
foreach group $edge_groups {
  lassign $group bus prefix directions
  foreach direction $directions {
    set label "$bus, $partition $prefix* ${direction}s"
    set pins [get_pins -quiet $partition/$prefix* -filter "direction == $direction"]
    if {![llength $pins]} {
      fail "$label: no $direction pin of $partition matches $prefix*"
    }

    if {$direction eq "input"} {
      set registers [lmap cell [get_fanin -to $pins -flat -only_cells -startpoints_only -trace_arcs enabled] {
        expr {[sequential $cell] ? $cell : [continue]}
      }]
      if {![llength $registers]} {
        fail "$label: no register drives the pins"
      }
      set register_pins [get_pins -of_objects $registers -filter "direction == output"]
      set reached [name_set [get_fanout -from $register_pins -flat -trace_arcs enabled]]
      set fanin [name_set [get_fanin -to $pins -flat -only_cells -trace_arcs enabled]]
      set fanout [name_set [get_fanout -from $register_pins -flat -only_cells -trace_arcs enabled]]
    } else {
      set registers [lmap cell [get_fanout -from $pins -flat -only_cells -endpoints_only -trace_arcs enabled] {
        expr {[sequential $cell] ? $cell : [continue]}
      }]
      if {![llength $registers]} {
        fail "$label: the pins drive no register"
      }
      set register_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
      set reached [name_set [get_fanin -to $register_pins -flat -trace_arcs enabled]]
      set fanin [name_set [get_fanin -to $register_pins -flat -only_cells -trace_arcs enabled]]
      set fanout [name_set [get_fanout -from $pins -flat -only_cells -trace_arcs enabled]]
    }
    set edge_pins [lmap pin $pins {expr {[dict exists $reached [get_full_name $pin]] ? $pin : [continue]}}]
    set open_pins [lmap pin $pins {expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
    if {[llength $open_pins]} {
      puts "bus: $label, [llength $open_pins] of [llength $pins] pins reach no register: [join [lsort -dictionary $open_pins] { }]"
    }
    set between {}
    dict for {name cell} $fanout {
      if {[dict exists $fanin $name] && ![sequential $cell] && $name ne $partition} {
        lappend between $cell
      }
    }

    if {$direction eq "input"} {
      set nets [driven_nets [concat $register_pins [get_pins -of_objects $between -filter "direction == output"]]]
      set entry [dict create from [unit_label $registers] to "u_decoder inputs" kind "partition input" \
                   launching $registers capturing {} start_pins {} end_pins $edge_pins]
    } else {
      set nets [driven_nets [concat $edge_pins [get_pins -of_objects $between -filter "direction == output"]]]
      set entry [dict create from "u_decoder outputs" to [unit_label $registers] kind "partition output" \
                   launching {} capturing $registers start_pins $edge_pins end_pins $register_pins]
    }
    lappend found [dict merge $entry [dict create bus $bus between $between nets $nets pins [llength $pins] \
                                        open_pins [llength $open_pins] registers [register_groups $registers]]]
    puts "bus: found $label, [llength $edge_pins] of [llength $pins] pins on a path to or from [llength $registers]\
          registers, [llength $between] cells between"
  }
}

# Check that every net of a segment has extracted parasitics
if {$spef_path ne ""} {
  tee -variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
  foreach entry $found {
    dict with entry {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $pin]]} {
          fail "$bus, $from to $to: net [get_full_name $net] has no parasitics in $spef_path"
        }
      }
    }
  }
}

# Sum a net's wire by layer and by the band round the partition that it runs in, vias left out
set partition_box [[sta::sta_to_db_inst [get_cells $partition]] getBBox]
proc add_wire {net layers_name bands_name} {
  upvar $layers_name layers $bands_name bands
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set inner $::partition_box
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      dict incr layers [[$shape cget -layer] getName] $length
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$inner yMax]} {
        dict incr bands N $length
      } elseif {$y <= [$inner yMin]} {
        dict incr bands S $length
      } elseif {$x <= [$inner xMin]} {
        dict incr bands W $length
      } elseif {$x >= [$inner xMax]} {
        dict incr bands E $length
      } else {
        dict incr bands P $length
      }
    }
  }
  return 1
}

# Give the shares of a length dictionary, largest first, leaving out those below 0.5%
proc shares {lengths separator} {
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set parts {}
  foreach {name length} [lsort -integer -decreasing -stride 2 -index 1 $lengths] {
    set share [expr {round(100.0 * $length / $total)}]
    if {$share > 0} {
      lappend parts "$name$separator$share%"
    }
  }
  join $parts " "
}

# Sort the cells between by the Liberty function of their masters
# The kit's delay gates are buffers by function, so they are told apart by name.
proc repeater_kind {cell} {
  set lib_cell [get_property $cell liberty_cell]
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  if {![get_property $lib_cell is_buffer]} {
    return logic
  }
  expr {[string match sg13g2_dlygate* [get_name $lib_cell]] ? "delay" : "buffer"}
}

proc type_counts {counts} {
  if {![dict size $counts]} {
    return none
  }
  set sorted [lsort -stride 2 -index 0 $counts]
  join [lmap {master count} [lsort -integer -decreasing -stride 2 -index 1 $sorted] {string cat "$master x$count"}] ", "
}

proc csv_field {value} {
  if {[regexp {[ ,"]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

# Time each segment and read its wires
set rows {}
foreach entry $found {
  dict with entry {}
  set label "$bus, $from to $to"
  set slacks {}
  foreach {delay corner} {max slow min slow min fast} {
    if {$kind eq "partition output"} {
      set paths [find_timing_paths -from $macro -through $start_pins -to $end_pins -path_delay $delay -corner $corner \
                   -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $launching -to $end_pins -path_delay $delay -corner $corner -group_path_count 1]
    }
    if {![llength $paths]} {
      fail "$label: no constrained $delay path at the $corner corner"
    }
    set path [lindex $paths 0]
    lappend slacks [get_property $path slack]
    if {$delay eq "max"} {
      set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }

  set counts {buffer 0 inverter 0 delay 0 logic 0}
  set types {}
  foreach cell $between {
    set cell_kind [repeater_kind $cell]
    dict incr counts $cell_kind
    if {$cell_kind ne "logic"} {
      dict incr types [get_property $cell ref_name]
    }
  }

  set wire_length "not routed"
  set layers "not routed"
  set corridor "not routed"
  if {$routed} {
    set layer_lengths {}
    set band_lengths {}
    foreach net $nets {
      if {![add_wire $net layer_lengths band_lengths]} {
        fail "$label: net [get_full_name $net] has no wire in a routed database"
      }
    }
    set wire_length [format %.1f [expr {double([tcl::mathop::+ {*}[dict values $layer_lengths]]) / $units}]]
    set layers [shares $layer_lengths :]
    set corridor [shares $band_lengths ""]
  }

  # Count a bus bit once where a queue holds it in several entries
  switch $kind {
    registers {
      set bits [expr {min([llength $launching], [llength $capturing])}]
      lassign [center $launching] from_x from_y
      lassign [center $capturing] to_x to_y
      set farthest {"" "" ""}
    }
    "partition input" {
      set bits [expr {min([llength $launching], [llength $end_pins])}]
      lassign [center $launching] from_x from_y
      lassign [pin_center $end_pins] to_x to_y
      set farthest [farthest $end_pins input]
    }
    "partition output" {
      set bits [expr {min([llength $start_pins], [llength $capturing])}]
      lassign [pin_center $start_pins] from_x from_y
      lassign [center $capturing] to_x to_y
      set farthest [farthest $start_pins output]
    }
  }
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  lassign $farthest farthest farthest_pin farthest_register
  set outline ""
  if {$farthest ne ""} {
    set farthest [format %.1f $farthest]
    set outline [format %.1f [outline_distance [concat $launching $capturing]]]
    puts "bus: $label, farthest bit $farthest um, $farthest_pin and $farthest_register,\
          registers within $outline um of the partition's outline"
  }
  lappend rows [dict create bus $bus from $from to $to bits $bits from_x $from_x from_y $from_y to_x $to_x to_y $to_y \
                  length $length layers $layers repeaters [dict get $counts buffer] \
                  inverters [dict get $counts inverter] delay_cells [dict get $counts delay] \
                  setup [lindex $slacks 0] hold_slow [lindex $slacks 1] hold_fast [lindex $slacks 2] worst $worst \
                  wire_length $wire_length corridor $corridor types [type_counts $types] kind $kind pins $pins \
                  open_pins $open_pins farthest $farthest farthest_pin $farthest_pin outline $outline registers $registers]
  puts [format "bus: timed %s: setup %.3f ns, hold %.3f ns slow, %.3f ns fast, repeaters %s" $label {*}$slacks \
          [type_counts $types]]
}

# Print the table
set row_format "%-29s %-22s %-22s %4s %12s %12s %6s %4s %4s %5s %7s %7s %7s  %-16s %s"
puts ""
puts "Long buses of hawfinch_chip, $stage stage, commit $::env(BUS_COMMIT)"
puts "Wires $wires, clocks $clocks, slack in ns"
puts "Bands: share of wire north, south, west or east of the partition, P over it"
puts [format $row_format Bus From To Bits "From (um)" "To (um)" Length Rep Inv Delay \
        Setup Hold Hold Bands Layers]
puts [format $row_format "" "" "" "" "" "" "(um)" "" "" cells slow slow fast "" ""]
foreach row $rows {
  dict with row {}
  puts [format $row_format $bus $from $to $bits [format "%.0f, %.0f" $from_x $from_y] \
          [format "%.0f, %.0f" $to_x $to_y] [format %.0f $length] $repeaters $inverters $delay_cells \
          [format %.3f $setup] [format %.3f $hold_slow] [format %.3f $hold_fast] $corridor $layers]
}
puts ""

# Write the table as CSV
set csv [open $::env(BUS_CSV) w]
puts $csv [join {bus from to bits from_x_um from_y_um to_x_um to_y_um length_um layers repeaters inverters delay_cells
  repeater_types setup_slow_ns hold_slow_ns hold_fast_ns worst_setup_path wire_um bands kind partition_pins open_pins
  farthest_um farthest_pin outline_um registers stage wires clocks commit} ,]
foreach row $rows {
  dict with row {}
  set fields [list $bus $from $to $bits [format %.1f $from_x] [format %.1f $from_y] [format %.1f $to_x] \
                [format %.1f $to_y] [format %.1f $length] $layers $repeaters $inverters $delay_cells $types \
                [format %.3f $setup] [format %.3f $hold_slow] [format %.3f $hold_fast] $worst $wire_length $corridor \
                $kind $pins $open_pins $farthest $farthest_pin $outline $registers $stage $wires $clocks \
                $::env(BUS_COMMIT)]
  puts $csv [join [lmap field $fields {csv_field $field}] ,]
}
close $csv

set setups [lmap row $rows {dict get $row setup}]
set holds [concat [lmap row $rows {dict get $row hold_slow}] [lmap row $rows {dict get $row hold_fast}]]
set negative [llength [lmap row $rows {
  expr {min([dict get $row setup], [dict get $row hold_slow], [dict get $row hold_fast]) < 0 ? 1 : [continue]}
}]]
set edge_segments [llength [lmap row $rows {expr {[dict get $row kind] eq "registers" ? [continue] : 1}}]]
puts [format "bus: %d segments of %d buses, %d of them at the partition edge, worst setup %.3f ns, worst hold %.3f ns,\
              %d segments below zero, table in %s" \
        [llength $rows] [llength [lsort -unique [lmap row $rows {dict get $row bus}]]] $edge_segments \
        [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds] $negative $::env(BUS_CSV)]
