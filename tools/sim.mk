# Simulations beside the sign-off testbench: the four-state check of the control outputs
# after reset (Poppy) and the correction-loop latency (tests/run_loop_latency.sh)

SIM_BUILD ?= build/tests
FOUR_STATE_SEED ?= 1
FOUR_STATE_ROOT ?= .

.PHONY: four-state loop-latency

four-state:
	@mkdir -p $(SIM_BUILD)/four_state
	(cd $(FOUR_STATE_ROOT) && tb/file_list.sh) | sed '/^\//!s|^|$(FOUR_STATE_ROOT)/|' > $(SIM_BUILD)/four_state/files.f
	echo tests/four_state_tb.sv >> $(SIM_BUILD)/four_state/files.f
	poppy sim -f $(SIM_BUILD)/four_state/files.f +define+FUNCTIONAL --timescale 1ns/1ps \
	  --top four_state_tb --seed $(FOUR_STATE_SEED) > $(SIM_BUILD)/four_state/sim.log 2>&1 || \
	  { tail -20 $(SIM_BUILD)/four_state/sim.log; exit 1; }
	@grep '^four-state' $(SIM_BUILD)/four_state/sim.log
	@grep -qx PASS $(SIM_BUILD)/four_state/sim.log && ! grep -q '^FAIL' $(SIM_BUILD)/four_state/sim.log || \
	  { echo "four-state check failed"; tail -20 $(SIM_BUILD)/four_state/sim.log; exit 1; }
	@echo "four-state check passed"

loop-latency:
	tests/run_loop_latency.sh
