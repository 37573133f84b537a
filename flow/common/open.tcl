# Open a stage

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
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

tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl

# Derate cells and nets by 5% either way
# Views carry no derate, because the level above derates the block's arcs itself.
if {![string match views* $::env(STAGE)]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

set_dont_use [get_lib_cells -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}]
