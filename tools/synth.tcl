# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set lefs $::env(SYNTH_LEFS)
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef -library $lef
}

# Bar pads, fillers, scan flops and the platform's unused cells
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dl* sg13g2_dfrbp_2}

# Keep registers by their RTL names, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Read the RTL
set rtl_options [list -top $top]
foreach dir $::env(SYNTH_RTL_DIRS) {
  lappend rtl_options -library_dir $dir
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}

# Count the partition's array bits over the whole array (m[31], not m[3][7]), as the sign-off RTL reader does,
# so that its proof pairs the solver's and the search's registers by name. The chip keeps the default, because
# there the option also renames registers after the output ports they drive, which the bus report matches.
if {$top eq "hawfinch_decoder"} {
  lappend rtl_options -arrays bits
}

# Take the top from the first folder that has it, the rest by module name
set top_file ""
foreach dir $::env(SYNTH_RTL_DIRS) {
  if {$top_file eq "" && [file exists $dir/$top.sv]} {
    set top_file $dir/$top.sv
  }
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_PACKAGES) $top_file

# Let the constraints source the sign-off command's SDC procedures
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate, the always-enabled ones too
link_design
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Keep both constants of every metal-programmable bit, so that the read logic still takes the bit as a signal
set metal_ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*" *u_metal_bit*]
if {[llength $metal_ties] > 0} {
  set_dont_touch $metal_ties
}

# Keep the inner stages as hints for the equivalence check
synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_results >> $out/wns.rpt

# Write the figures in words of the flow's own
set results [open $out/wns.rpt]
set text [read $results]
close $results
set figures {}
foreach {key pattern} {cells {cells (\d+)} registers {registers (\d+)} area_um2 {area (\S+)}} {
  if {![regexp -line "^$pattern\$" $text -> value]} {
    error "synthesis: no $key in $out/wns.rpt"
  }
  lappend figures "$key $value"
}
set summary [open $out/synth.metrics w]
puts $summary [join $figures \n]
close $summary
puts "synthesis: [join $figures {, }]"

