# Repair settings beyond the constraints

# Hold into the SRAMs gets a margin of its own on top of the clock uncertainty, since their Liberty hold
# figures have no derate of their own
set sram_clock_pins_sta [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin}] $sram_clock_pins_sta

# Leave hold on the forwarded host outputs to the delay ahead of the host tree: with both corners loaded the
# generated clock's latency mixes them, and repair pads paths that each corner alone meets
set_false_path -hold -to [get_ports $forwarded_outputs]
