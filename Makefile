# Hawfinch-ECC build

include tools/flow.mk
include tools/sim.mk

BUILD        ?= build
RTL_DIRS     ?= rtl
PACKAGES     ?= $(wildcard rtl/*_pkg.sv)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

DECODER     := hawfinch_decoder
CHIP        := hawfinch_chip
DECODER_DIR := $(BUILD)/$(DECODER)
CHIP_DIR    := $(BUILD)/$(CHIP)
DECODER_SDC ?= constraints/$(DECODER).func.sdc
CHIP_SDC    ?= constraints/$(CHIP).func.sdc
RTL_FILES    = $(wildcard $(addsuffix /*.sv,$(RTL_DIRS)))


.PHONY: ci bench unit-tests all synth-decoder place-decoder views-decoder synth-chip place-chip pictures equiv \
        check-floorplan decoder-sizes test-check-floorplan test-gate clean FORCE
.DELETE_ON_ERROR:

all: place-decoder views-decoder place-chip check-floorplan

# Kit views
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAMS     := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)

CORNERS        := slow typ fast
cell_lib_slow  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cell_lib_typ   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_lib_fast  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
io_lib_slow    := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
io_lib_typ     := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
io_lib_fast    := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
sram_libs_slow := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
sram_libs_typ  := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
sram_libs_fast := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Stage stamps: a stage runs again only when the content of its inputs changes
stamp = @mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
        if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

FLOW_COMMON := $(wildcard flow/common/*.tcl)

export PLATFORM_DIR
export FLOW_DIR := flow

# Layout stage: level folder, stage, script, input database, further variables
run_stage = mkdir -p $(1)/logs && STAGE=$(2) RESULTS_DIR=$(1) $(if $(4),INPUT_DB=$(4)) $(5) \
            $(call layout,$(3),$(1)/logs/$(2).log) > $(1)/logs/$(2).out 2>&1 || \
            { tail -30 $(1)/logs/$(2).out; exit 1; }

# ---------------------------------------------------------------- partition

DECODER_FLOW := $(FLOW_COMMON) flow/decoder/settings.tcl
$(DECODER_DIR)/%: export DESIGN_NAME = $(DECODER)
$(DECODER_DIR)/%: export SDC_FILE = $(DECODER_SDC)
$(DECODER_DIR)/%: export NETLIST = $(DECODER_DIR)/synth.v
$(DECODER_DIR)/%: export LIB_FILES = $(cell_lib_slow)
$(DECODER_DIR)/%: export LEF_FILES = $(CELL_LEFS)

synth-decoder: $(DECODER_DIR)/synth.v

$(DECODER_DIR)/synth.sha: FORCE tools/synth.tcl $(RTL_FILES) $(DECODER_SDC)
	$(call stamp,$@,$(filter-out FORCE,$^),$(RTL_DIRS) $(CHIEN_POSITIONS))

# The parameter default stays in the RTL; CHIEN_POSITIONS on the command line overrides it here only
$(DECODER_DIR)/synth.v: $(DECODER_DIR)/synth.sha
	mkdir -p $(@D)/logs
	SYNTH_TOP=$(DECODER) SYNTH_OUT=$(@D) SYNTH_SDC=$(DECODER_SDC) SYNTH_RTL_DIRS="$(RTL_DIRS)" \
	SYNTH_PACKAGES="$(PACKAGES)" SYNTH_BLACKBOXES= SYNTH_THREADS=$(THREADS) \
	SYNTH_PARAMETERS="$(if $(CHIEN_POSITIONS),CHIEN_POSITIONS=$(CHIEN_POSITIONS))" \
	SYNTH_LIBS="$(cell_lib_slow)" SYNTH_LEFS="$(CELL_LEFS)" \
	$(SYNTHESIS) > $(@D)/logs/synth.out 2>&1 || { tail -30 $(@D)/logs/synth.out; exit 1; }
	grep '^synthesis:' $(@D)/logs/synth.out

$(DECODER_DIR)/floorplan.sha: FORCE $(DECODER_FLOW) flow/decoder/floorplan.tcl $(DECODER_DIR)/synth.v $(DECODER_SDC)
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/floorplan.odb: $(DECODER_DIR)/floorplan.sha
	$(call run_stage,$(@D),floorplan,flow/decoder/floorplan.tcl)

$(DECODER_DIR)/scan.sha: FORCE $(DECODER_FLOW) flow/decoder/scan.tcl $(DECODER_DIR)/floorplan.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/scan.odb: $(DECODER_DIR)/scan.sha
	$(call run_stage,$(@D),scan,flow/decoder/scan.tcl,$(@D)/floorplan.odb)

$(DECODER_DIR)/pdn.sha: FORCE $(DECODER_FLOW) flow/decoder/pdn.tcl $(DECODER_DIR)/scan.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/pdn.odb: $(DECODER_DIR)/pdn.sha
	$(call run_stage,$(@D),pdn,flow/decoder/pdn.tcl,$(@D)/scan.odb)

$(DECODER_DIR)/placed.sha: FORCE $(DECODER_FLOW) flow/decoder/place.tcl $(DECODER_DIR)/pdn.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/placed.odb: $(DECODER_DIR)/placed.sha
	$(call run_stage,$(@D),placed,flow/decoder/place.tcl,$(@D)/pdn.odb)

place-decoder: $(DECODER_DIR)/placed.odb
	@! grep '^fail' $(DECODER_DIR)/reports/placed.gate.rpt

$(DECODER_DIR)/scan_chains.rpt: $(DECODER_DIR)/placed.odb

# Views of the placed partition for the chip, one session for each corner
DECODER_VIEWS := $(DECODER_DIR)/views/$(DECODER).lef \
                 $(foreach corner,$(CORNERS),$(DECODER_DIR)/views/$(DECODER)_$(corner).lib)

$(DECODER_DIR)/views.sdc: $(DECODER_SDC)
	grep -v set_driving_cell $< > $@

$(DECODER_DIR)/views.sha: FORCE $(FLOW_COMMON) flow/decoder/views.tcl $(DECODER_DIR)/placed.odb $(DECODER_DIR)/views.sdc
	$(call stamp,$@,$(filter-out FORCE,$^))

$(DECODER_DIR)/views/$(DECODER)_%.lib: $(DECODER_DIR)/views.sha $(DECODER_DIR)/views.sdc
	mkdir -p $(@D)
	$(call run_stage,$(DECODER_DIR),views_$*,flow/decoder/views.tcl,$(DECODER_DIR)/placed.odb,\
	  VIEW_CORNER=$* LIB_FILES="$(cell_lib_$*)" SDC_FILE=$(DECODER_DIR)/views.sdc)

$(DECODER_DIR)/views/$(DECODER).lef: $(DECODER_DIR)/views/$(DECODER)_slow.lib

views-decoder: $(DECODER_VIEWS)

# Cell counts at 2, 4 and 6 Chien positions
decoder-sizes:
	for positions in 2 4 6; do \
	  $(MAKE) --no-print-directory synth-decoder CHIEN_POSITIONS=$$positions \
	    DECODER_DIR=$(BUILD)/sizes/chien_$$positions || exit 1; \
	done
	for positions in 2 4 6; do \
	  printf 'CHIEN_POSITIONS=%s: ' $$positions; \
	  tr '\n' ' ' < $(BUILD)/sizes/chien_$$positions/synth.metrics; echo; \
	done

# ---------------------------------------------------------------- chip

CHIP_FLOW := $(FLOW_COMMON) flow/chip/settings.tcl
CHIP_LEFS  = $(CELL_LEFS) $(IO_LEFS) $(SRAM_LEFS) $(DECODER_DIR)/views/$(DECODER).lef
$(CHIP_DIR)/%: export DESIGN_NAME = $(CHIP)
$(CHIP_DIR)/%: export SDC_FILE = $(CHIP_SDC)
$(CHIP_DIR)/%: export NETLIST = $(CHIP_DIR)/synth.v
$(CHIP_DIR)/%: export LIB_FILES = $(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow) $(DECODER_DIR)/views/$(DECODER)_slow.lib
$(CHIP_DIR)/%: export LEF_FILES = $(CHIP_LEFS)
$(CHIP_DIR)/%: export DECODER_SCAN_REPORT = $(DECODER_DIR)/scan_chains.rpt

synth-chip: $(CHIP_DIR)/synth.v

$(CHIP_DIR)/synth.sha: FORCE tools/synth.tcl $(RTL_FILES) $(CHIP_SDC)
	$(call stamp,$@,$(filter-out FORCE,$^),$(RTL_DIRS))

# The partition is a black box here; the floorplan reads its views
$(CHIP_DIR)/synth.v: $(CHIP_DIR)/synth.sha
	mkdir -p $(@D)/logs
	SYNTH_TOP=$(CHIP) SYNTH_OUT=$(@D) SYNTH_SDC=$(CHIP_SDC) SYNTH_RTL_DIRS="$(RTL_DIRS)" \
	SYNTH_PACKAGES="$(PACKAGES)" SYNTH_BLACKBOXES=$(DECODER) SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS= \
	SYNTH_LIBS="$(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow)" SYNTH_LEFS="$(CELL_LEFS) $(IO_LEFS) $(SRAM_LEFS)" \
	$(SYNTHESIS) > $(@D)/logs/synth.out 2>&1 || { tail -30 $(@D)/logs/synth.out; exit 1; }
	grep '^synthesis:' $(@D)/logs/synth.out

$(CHIP_DIR)/floorplan.sha: FORCE $(CHIP_FLOW) flow/chip/floorplan.tcl $(CHIP_DIR)/synth.v $(CHIP_SDC) $(DECODER_VIEWS)
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/floorplan.odb: $(CHIP_DIR)/floorplan.sha
	$(call run_stage,$(@D),floorplan,flow/chip/floorplan.tcl)

$(CHIP_DIR)/scan.sha: FORCE $(CHIP_FLOW) flow/chip/scan.tcl $(CHIP_DIR)/floorplan.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/scan.odb: $(CHIP_DIR)/scan.sha
	$(call run_stage,$(@D),scan,flow/chip/scan.tcl,$(@D)/floorplan.odb)

$(CHIP_DIR)/pdn.sha: FORCE $(CHIP_FLOW) flow/chip/pdn.tcl $(CHIP_DIR)/scan.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/pdn.odb: $(CHIP_DIR)/pdn.sha
	$(call run_stage,$(@D),pdn,flow/chip/pdn.tcl,$(@D)/scan.odb)

$(CHIP_DIR)/placed.sha: FORCE $(CHIP_FLOW) flow/chip/place.tcl flow/chip/stitch.tcl $(CHIP_DIR)/pdn.odb $(DECODER_DIR)/scan_chains.rpt
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/placed.odb: $(CHIP_DIR)/placed.sha
	$(call run_stage,$(@D),placed,flow/chip/place.tcl,$(@D)/pdn.odb)

place-chip: $(CHIP_DIR)/placed.odb
	@! grep '^fail' $(CHIP_DIR)/reports/placed.gate.rpt

# ---------------------------------------------------------------- checks and pictures

# The partition's placed netlist, scan flip-flops and clock gates included, against its RTL with scan held off
equiv: $(DECODER_DIR)/placed.odb
	$(EQUIVALENCE) $(DECODER) $(DECODER_DIR)/placed.v $(DECODER_DIR)/stages $(BUILD)/equiv \
	  $(cell_lib_slow) $(THREADS) "$(RTL_DIRS)" "$(PACKAGES)"

check-floorplan: $(DECODER_DIR)/placed.odb $(CHIP_DIR)/placed.odb
	CHECK_LEVEL=$(DECODER) CHECK_FLOW=decoder CHECK_DEF=$(DECODER_DIR)/placed.def LEF_FILES="$(CELL_LEFS)" \
	  $(call open_layout,scripts/check_floorplan.tcl,$(DECODER_DIR)/logs/check_floorplan.log) | grep '^check:'
	CHECK_LEVEL=$(CHIP) CHECK_FLOW=chip CHECK_DEF=$(CHIP_DIR)/placed.def LEF_FILES="$(CHIP_LEFS)" \
	  CHECK_PARTITION_CHAINS=$(DECODER_DIR)/scan_chains.rpt CHECK_PARTITION_METRICS=$(DECODER_DIR)/placed.metrics \
	  $(call open_layout,scripts/check_floorplan.tcl,$(CHIP_DIR)/logs/check_floorplan.log) | grep '^check:'

# The floorplan check must fail on a chip with a turned macro and two pads swapped
test-check-floorplan: $(CHIP_DIR)/placed.odb
	mkdir -p $(BUILD)/tests
	python3 tests/cases/make_bad_floorplan.py tests/cases/bad_floorplan.edits $(CHIP_DIR)/placed.def \
	  $(BUILD)/tests/bad_floorplan.def
	! CHECK_LEVEL=$(CHIP) CHECK_FLOW=chip CHECK_DEF=$(BUILD)/tests/bad_floorplan.def LEF_FILES="$(CHIP_LEFS)" \
	  CHECK_PARTITION_CHAINS=$(DECODER_DIR)/scan_chains.rpt CHECK_PARTITION_METRICS=$(DECODER_DIR)/placed.metrics \
	  $(call open_layout,scripts/check_floorplan.tcl,$(BUILD)/tests/bad_floorplan.log) > $(BUILD)/tests/bad_floorplan.out 2>&1
	grep '^check:' $(BUILD)/tests/bad_floorplan.out
	for miss in $$(awk '$$1 == "expect" {print $$2}' tests/cases/bad_floorplan.edits); do \
	  grep -q "^check: MISS $$miss:" $(BUILD)/tests/bad_floorplan.out || { echo "test: no miss of $$miss reported"; exit 1; }; \
	done
	@echo "test: the floorplan check failed on the bad floorplan as it must"

# The placement gate must fail on constraints that name a missing port
test-gate: $(DECODER_DIR)/placed.odb
	mkdir -p $(BUILD)/tests/gate/logs
	$(call run_stage,$(BUILD)/tests/gate,gate,scripts/test_gate.tcl,$(DECODER_DIR)/placed.odb,\
	  DESIGN_NAME=$(DECODER) SDC_FILE=tests/cases/bad_constraints.sdc LIB_FILES="$(cell_lib_slow)")
	grep '^gate:' $(BUILD)/tests/gate/logs/gate.out
	grep -q '^fail constraints' $(BUILD)/tests/gate/reports/gate.gate.rpt
	@echo "test: the placement gate failed on the bad constraints as it must"

# Render large, so that every cell is drawn, then shrink to a small file for committing
PICTURE_PIXELS ?= 1500
reduce_picture = convert $(1) -resize 50% -colors 24 -strip -set comment 'Made by make pictures from the placed DEF' $(2)

pictures: $(DECODER_DIR)/placed.odb $(CHIP_DIR)/placed.odb
	mkdir -p doc/images $(BUILD)/pictures
	PICTURE_DEF=$(DECODER_DIR)/placed.def PICTURE_PNG=$(BUILD)/pictures/decoder_placement.png \
	  PICTURE_PIXELS=$(PICTURE_PIXELS) LEF_FILES="$(CELL_LEFS)" \
	  $(call open_layout,scripts/picture.tcl,$(DECODER_DIR)/logs/picture.log) | grep '^picture:'
	PICTURE_DEF=$(CHIP_DIR)/placed.def PICTURE_PNG=$(BUILD)/pictures/chip_placement.png \
	  PICTURE_PIXELS=$(PICTURE_PIXELS) LEF_FILES="$(CHIP_LEFS)" \
	  $(call open_layout,scripts/picture.tcl,$(CHIP_DIR)/logs/picture.log) | grep '^picture:'
	$(call reduce_picture,$(BUILD)/pictures/decoder_placement.png,doc/images/decoder_placement.png)
	$(call reduce_picture,$(BUILD)/pictures/chip_placement.png,doc/images/chip_placement.png)

# ---------------------------------------------------------------- tests

# The continuous-integration checks
ci:
	scripts/ci.sh

# The chip testbench's ten runs, without the sign-off command
bench:
	tb/run_bench.sh

# Unit tests of the I/O units, the core control and the partition
unit-tests:
	tests/unit/run_io.sh
	tests/unit/run_core.sh
	tests/unit/run_decoder.sh
	UNIT_BUILD_DIR=$(abspath $(BUILD))/units tests/unit/run_decoder_units.sh

clean:
	rm -rf $(DECODER_DIR) $(CHIP_DIR) $(BUILD)/sizes

FORCE:
