`verilator_config
// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*/tests/models/sg13g2_sim_cells.v"
