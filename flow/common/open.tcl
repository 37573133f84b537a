# Open a stage

# Read the fast corner beside the slow one where a stage repairs hold
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Options of the layout tool beyond OpenROAD's, empty unless its hooks give them
proc clock_tree_options {max_skew} {
  return {}
}
proc keep_layers {nets layers} {
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Behind a built tree the clocks are propagated and the SDC counts port delays from the mean clock arrival
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Derate cells and nets by 5% either way, unless the stage script set its own figure before opening
if {![info exists ::timing_derate]} {
  set ::timing_derate 0.05
}
if {$::timing_derate > 0} {
  set_timing_derate -early [expr {1.0 - $::timing_derate}] -cell_delay
  set_timing_derate -late [expr {1.0 + $::timing_derate}] -cell_delay
  set_timing_derate -early [expr {1.0 - $::timing_derate}] -net_delay
  set_timing_derate -late [expr {1.0 + $::timing_derate}] -net_delay
}
puts "open: timing derate $::timing_derate"

set_dont_use [get_lib_cells -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}]
