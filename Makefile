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


.PHONY: ci bench unit-tests all synth-decoder place-decoder cts-decoder views-decoder synth-chip place-chip pictures equiv \
        grt-decoder route-decoder eco-decoder final-decoder gds-decoder routed-views-decoder cts-chip shift-chip \
        grt-chip route-chip eco-chip final-chip gds-chip views-chip pictures-routed clock-report test-clock-report test-clock-sram signoff handoff \
        check-floorplan decoder-sizes unit-sizes test-check-floorplan test-gate clean FORCE \
        routed-views-shift-decoder check-shift-views test-shift-views handoff-sdc test-handoff-sdc hand-mutants mutant-proofs spares-picture unverified-block test-unverified-block \
        test-scan-trace-spare test-extract pin-edge-jogs ring-picture
.DELETE_ON_ERROR:

all: place-decoder views-decoder place-chip check-floorplan

# Kit views
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAMS     := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)

# Kit layouts and the layer map for streaming
PYTHON_EXE ?= python3
LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
IO_GDS     := $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
SRAM_GDS   := $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)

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

DECODER_FLOW := $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/decoder/settings.tcl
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

# Stages behind the tree repair hold, so they time the fast corner too
DECODER_LATE := FAST_LIB_FILES="$(cell_lib_fast)"

$(DECODER_DIR)/cts.sha: FORCE $(DECODER_FLOW) flow/decoder/cts.tcl $(DECODER_DIR)/placed.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/cts.odb: $(DECODER_DIR)/cts.sha
	$(call run_stage,$(@D),cts,flow/decoder/cts.tcl,$(@D)/placed.odb,$(DECODER_LATE))

$(DECODER_DIR)/grt.sha: FORCE $(DECODER_FLOW) flow/decoder/grt.tcl $(DECODER_DIR)/cts.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/grt.odb: $(DECODER_DIR)/grt.sha
	$(call run_stage,$(@D),grt,flow/decoder/grt.tcl,$(@D)/cts.odb,$(DECODER_LATE))

$(DECODER_DIR)/route.sha: FORCE $(DECODER_FLOW) flow/decoder/route.tcl $(DECODER_DIR)/grt.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/route.odb: $(DECODER_DIR)/route.sha
	$(call run_stage,$(@D),route,flow/decoder/route.tcl,$(@D)/grt.odb,$(DECODER_LATE))

$(DECODER_DIR)/eco.sha: FORCE $(DECODER_FLOW) flow/decoder/eco.tcl $(DECODER_DIR)/route.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/eco.odb: $(DECODER_DIR)/eco.sha
	$(call run_stage,$(@D),eco,flow/decoder/eco.tcl,$(@D)/route.odb,$(DECODER_LATE))

$(DECODER_DIR)/final.sha: FORCE $(DECODER_FLOW) flow/decoder/final.tcl $(DECODER_DIR)/eco.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(DECODER_DIR)/final.odb: $(DECODER_DIR)/final.sha
	$(call run_stage,$(@D),final,flow/decoder/final.tcl,$(@D)/eco.odb,$(DECODER_LATE))

$(DECODER_DIR)/final.gds: $(DECODER_DIR)/final.odb scripts/stream_gds.py scripts/fill_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(DECODER_DIR)/final.def --lef $(CELL_LEFS) --map $(LAYER_MAP) \
	  --cells $(CELL_GDS) --out $(@D)/routed.gds > $(DECODER_DIR)/logs/gds.out 2>&1 || { cat $(DECODER_DIR)/logs/gds.out; exit 1; }
	grep '^stream:' $(DECODER_DIR)/logs/gds.out
	$(PYTHON_EXE) scripts/fill_gds.py --input $(@D)/routed.gds --output $@ --def $(DECODER_DIR)/final.def \
	  --margin $(FILL_BLOCK_MARGIN) > $(DECODER_DIR)/logs/fill.out 2>&1 || { cat $(DECODER_DIR)/logs/fill.out; exit 1; }
	grep '^fill:' $(DECODER_DIR)/logs/fill.out

# Extraction at each corner, from the final stage's nominal one
$(DECODER_DIR)/final.spef $(DECODER_DIR)/final.v $(DECODER_DIR)/final.def: $(DECODER_DIR)/final.odb

$(DECODER_DIR)/final_%.spef: $(DECODER_DIR)/final.spef scripts/corner_spef.py
	python3 scripts/corner_spef.py --corner $* --input $< --output $@

cts-decoder: $(DECODER_DIR)/cts.odb
grt-decoder: $(DECODER_DIR)/grt.odb
route-decoder: $(DECODER_DIR)/route.odb
eco-decoder: $(DECODER_DIR)/eco.odb
final-decoder: $(DECODER_DIR)/final.odb
gds-decoder: $(DECODER_DIR)/final.gds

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
	  VIEW_CORNER=$* VIEW_DIR=$(@D) LIB_FILES="$(cell_lib_$*)" SDC_FILE=$(DECODER_DIR)/views.sdc)

$(DECODER_DIR)/views/$(DECODER).lef: $(DECODER_DIR)/views/$(DECODER)_slow.lib

views-decoder: $(DECODER_VIEWS)

# Views of the routed partition, timed on its tree and extracted wires, for the chip's clock tree and routing
DECODER_ROUTED_VIEWS := $(DECODER_DIR)/routed_views/$(DECODER).lef \
                        $(foreach corner,$(CORNERS),$(DECODER_DIR)/routed_views/$(DECODER)_$(corner).lib)

$(DECODER_DIR)/routed_views.sha: FORCE $(FLOW_COMMON) flow/decoder/views.tcl $(DECODER_DIR)/final.odb $(DECODER_DIR)/views.sdc \
                                  scripts/corner_spef.py
	$(call stamp,$@,$(filter-out FORCE,$^))

# Each corner's view reads that corner's extraction
$(DECODER_DIR)/routed_views/$(DECODER)_%.lib: $(DECODER_DIR)/routed_views.sha $(DECODER_DIR)/views.sdc $(DECODER_DIR)/final_%.spef
	mkdir -p $(@D)
	$(call run_stage,$(DECODER_DIR),routed_views_$*,flow/decoder/views.tcl,$(DECODER_DIR)/final.odb,\
	  VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SPEF=$(DECODER_DIR)/final_$*.spef LIB_FILES="$(cell_lib_$*)" \
	  SDC_FILE=$(DECODER_DIR)/views.sdc)

$(DECODER_DIR)/routed_views/$(DECODER).lef: $(DECODER_DIR)/routed_views/$(DECODER)_slow.lib

routed-views-decoder: $(DECODER_ROUTED_VIEWS)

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

# Placed cells of each level by unit, a logic cell shared among the units whose registers it feeds
unit-sizes: $(DECODER_DIR)/placed.v $(CHIP_DIR)/placed.v
	mkdir -p $(BUILD)/sizes
	python3 scripts/unit_sizes.py $(DECODER_DIR)/placed.v > $(BUILD)/sizes/$(DECODER).units.csv
	python3 scripts/unit_sizes.py $(CHIP_DIR)/placed.v --prefix u_core/ > $(BUILD)/sizes/$(CHIP).units.csv
	column -s, -t $(BUILD)/sizes/$(DECODER).units.csv $(BUILD)/sizes/$(CHIP).units.csv

# ---------------------------------------------------------------- chip

CHIP_FLOW := $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/chip/settings.tcl
CHIP_LEFS  = $(CELL_LEFS) $(IO_LEFS) $(SRAM_LEFS) $(DECODER_DIR)/routed_views/$(DECODER).lef
$(CHIP_DIR)/%: export DESIGN_NAME = $(CHIP)
$(CHIP_DIR)/%: export SDC_FILE = $(CHIP_SDC)
$(CHIP_DIR)/%: export NETLIST = $(CHIP_DIR)/synth.v
$(CHIP_DIR)/%: export LIB_FILES = $(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow) $(DECODER_DIR)/routed_views/$(DECODER)_slow.lib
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

$(CHIP_DIR)/floorplan.sha: FORCE $(CHIP_FLOW) flow/chip/floorplan.tcl $(CHIP_DIR)/synth.v $(CHIP_SDC) $(DECODER_ROUTED_VIEWS)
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

$(CHIP_DIR)/placed.sha: FORCE $(CHIP_FLOW) flow/chip/place.tcl flow/chip/stitch.tcl flow/chip/ties.tcl flow/chip/metal_bits.tcl $(CHIP_DIR)/pdn.odb $(DECODER_DIR)/scan_chains.rpt
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/placed.odb: $(CHIP_DIR)/placed.sha
	$(call run_stage,$(@D),placed,flow/chip/place.tcl,$(@D)/pdn.odb)

place-chip: $(CHIP_DIR)/placed.odb
	@! grep '^fail' $(CHIP_DIR)/reports/placed.gate.rpt

# Stages behind the tree repair hold, so they time the fast corner too
CHIP_LATE := FAST_LIB_FILES="$(cell_lib_fast) $(io_lib_fast) $(sram_libs_fast) $(DECODER_DIR)/routed_views/$(DECODER)_fast.lib"

$(CHIP_DIR)/cts.sha: FORCE $(CHIP_FLOW) flow/chip/cts.tcl flow/chip/repair_setup.tcl $(CHIP_DIR)/placed.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/cts.odb: $(CHIP_DIR)/cts.sha
	$(call run_stage,$(@D),cts,flow/chip/cts.tcl,$(@D)/placed.odb,$(CHIP_LATE))

# Test mode times every domain on the core clock, so hold is repaired in that mode too
CHIP_SHIFT_SDC ?= constraints/$(CHIP).shift.sdc

$(CHIP_DIR)/shift.sha: FORCE $(CHIP_FLOW) flow/chip/shift.tcl $(CHIP_DIR)/cts.odb $(CHIP_SHIFT_SDC)
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/shift.odb: $(CHIP_DIR)/shift.sha
	$(call run_stage,$(@D),shift,flow/chip/shift.tcl,$(@D)/cts.odb,$(CHIP_LATE) SDC_FILE=$(CHIP_SHIFT_SDC))

$(CHIP_DIR)/grt.sha: FORCE $(CHIP_FLOW) flow/chip/grt.tcl flow/chip/repair_setup.tcl $(CHIP_DIR)/shift.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/grt.odb: $(CHIP_DIR)/grt.sha
	$(call run_stage,$(@D),grt,flow/chip/grt.tcl,$(@D)/shift.odb,$(CHIP_LATE))

$(CHIP_DIR)/route.sha: FORCE $(CHIP_FLOW) flow/chip/route.tcl $(CHIP_DIR)/grt.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/route.odb: $(CHIP_DIR)/route.sha
	$(call run_stage,$(@D),route,flow/chip/route.tcl,$(@D)/grt.odb,$(CHIP_LATE))

# The ECO pads test-mode hold on the routed wires, so it reads the test-mode constraints and, as sign-off
# does, the fast corner alone: with both corners in one session the partition's inputs read hold misses that
# neither corner has on its own
CHIP_FAST_ONLY := LIB_FILES="$(cell_lib_fast) $(io_lib_fast) $(sram_libs_fast) $(DECODER_DIR)/routed_views/$(DECODER)_fast.lib"

$(CHIP_DIR)/eco.sha: FORCE $(CHIP_FLOW) flow/chip/eco.tcl $(CHIP_DIR)/route.odb $(CHIP_SHIFT_SDC)
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/eco.odb: $(CHIP_DIR)/eco.sha
	$(call run_stage,$(@D),eco,flow/chip/eco.tcl,$(@D)/route.odb,$(CHIP_FAST_ONLY) SDC_FILE=$(CHIP_SHIFT_SDC))

$(CHIP_DIR)/final.sha: FORCE $(CHIP_FLOW) flow/chip/final.tcl $(CHIP_DIR)/eco.odb
	$(call stamp,$@,$(filter-out FORCE,$^))
$(CHIP_DIR)/final.odb: $(CHIP_DIR)/final.sha
	$(call run_stage,$(@D),final,flow/chip/final.tcl,$(@D)/eco.odb,$(CHIP_LATE))

# Chip GDS: the routed layout with the partition's own filled GDS, then fill around it, then the kit's seal ring
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
DIE_SIZE     = $(shell sed -n 's/^set die_size \([0-9.]*\)/\1/p' flow/chip/settings.tcl)
FILL_MARGIN ?= 60
# The partition's fill stays 4 um inside its edge, clear of the top level's wires that reach 0.6 um in to its pins
# and of the top level's TopMetal1 outside it (TM1Fil.c, 3 um)
FILL_BLOCK_MARGIN ?= 4

# Each recipe takes the chip's layout folder, so that the base chip and an ECO's share them
chip_stream = $(PYTHON_EXE) scripts/stream_gds.py --def $(1)/final.def --lef $(CHIP_LEFS) --map $(LAYER_MAP) \
  --cells $(CELL_GDS) $(IO_GDS) $(SRAM_GDS) --blocks $(DECODER_DIR)/final.gds --out $(1)/routed.gds \
  > $(1)/logs/gds.out 2>&1 || { cat $(1)/logs/gds.out; exit 1; }; \
  grep '^stream:' $(1)/logs/gds.out

chip_fill = $(PYTHON_EXE) scripts/fill_gds.py --input $(1)/routed.gds --output $(1)/filled.gds --margin $(FILL_MARGIN) \
  --blocks $(DECODER_DIR)/routed_views/$(DECODER).lef $(if $(2),--device-fill-from $(2)) \
  > $(1)/logs/fill.out 2>&1 || { cat $(1)/logs/fill.out; exit 1; }; \
  grep '^fill:' $(1)/logs/fill.out

chip_seal = $(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(SEAL_RING) -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
  -rd input=$(1)/filled.gds -rd output=$(1)/final.gds > $(1)/logs/seal_ring.out 2>&1 || \
  { cat $(1)/logs/seal_ring.out; exit 1; }; \
  test -s $(1)/final.gds

# The open tools' database of the routed chip, which reads the pads' and the partition's LEF with the DEF
chip_export = EXPORT_LEFS="$(CHIP_LEFS)" EXPORT_DEF=$(1)/final.def EXPORT_ODB=$(1)/signoff.odb \
  $(call open_layout,scripts/export_odb.tcl,$(1)/logs/export.log) | grep '^export:'

$(CHIP_DIR)/routed.gds: $(CHIP_DIR)/final.odb $(DECODER_DIR)/final.gds scripts/stream_gds.py
	$(call chip_stream,$(CHIP_DIR))

$(CHIP_DIR)/filled.gds: $(CHIP_DIR)/routed.gds $(DECODER_DIR)/routed_views/$(DECODER).lef scripts/fill_gds.py
	$(call chip_fill,$(CHIP_DIR))

$(CHIP_DIR)/final.gds: $(CHIP_DIR)/filled.gds
	$(call chip_seal,$(CHIP_DIR))

$(CHIP_DIR)/signoff.odb: $(CHIP_DIR)/final.odb scripts/export_odb.tcl
	$(call chip_export,$(CHIP_DIR))

gds-chip: $(CHIP_DIR)/final.gds $(CHIP_DIR)/signoff.odb

# Extraction at each corner, from the final stage's nominal one
$(CHIP_DIR)/final.spef $(CHIP_DIR)/final.v $(CHIP_DIR)/final.def: $(CHIP_DIR)/final.odb

$(CHIP_DIR)/final_%.spef: $(CHIP_DIR)/final.spef scripts/corner_spef.py
	python3 scripts/corner_spef.py --corner $* --input $< --output $@

# Views of a routed chip folder, one session for each corner, each on that corner's extraction
define chip_views
$(1)/views.sdc: $$(CHIP_SDC)
	grep -v set_driving_cell $$< > $$@

$(1)/views.sha: FORCE $$(FLOW_COMMON) flow/chip/views.tcl $(1)/final.odb $(1)/views.sdc \
                       scripts/corner_spef.py $$(DECODER_ROUTED_VIEWS)
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(1)/views/$$(CHIP)_%.lib: $(1)/views.sha $(1)/views.sdc $(1)/final_%.spef
	mkdir -p $$(@D)
	$$(call run_stage,$(1),views_$$*,flow/chip/views.tcl,$(1)/final.odb,\
	  VIEW_CORNER=$$* VIEW_DIR=$$(@D) VIEW_SPEF=$(1)/final_$$*.spef SDC_FILE=$(1)/views.sdc \
	  LIB_FILES="$$(cell_lib_$$*) $$(io_lib_$$*) $$(sram_libs_$$*) $$(DECODER_DIR)/routed_views/$$(DECODER)_$$*.lib")

$(1)/views/$$(CHIP).lef: $(1)/views/$$(CHIP)_slow.lib
endef

CHIP_VIEWS := $(CHIP_DIR)/views/$(CHIP).lef $(foreach corner,$(CORNERS),$(CHIP_DIR)/views/$(CHIP)_$(corner).lib)
$(eval $(call chip_views,$(CHIP_DIR)))

views-chip: $(CHIP_VIEWS)

cts-chip: $(CHIP_DIR)/cts.odb
shift-chip: $(CHIP_DIR)/shift.odb
grt-chip: $(CHIP_DIR)/grt.odb
route-chip: $(CHIP_DIR)/route.odb
eco-chip: $(CHIP_DIR)/eco.odb
final-chip: $(CHIP_DIR)/final.odb

# ---------------------------------------------------------------- checks and pictures

# The partition's placed netlist, scan flip-flops and clock gates included, against its RTL with scan held off
equiv: $(DECODER_DIR)/placed.odb
	$(EQUIVALENCE) $(DECODER) $(DECODER_DIR)/placed.v $(DECODER_DIR)/stages $(BUILD)/equiv \
	  $(cell_lib_slow) $(THREADS) "$(RTL_DIRS)" "$(PACKAGES)"

# The check's output is kept, and a missed item or a crash fails the target
check-floorplan: $(DECODER_DIR)/placed.odb $(CHIP_DIR)/placed.odb
	CHECK_LEVEL=$(DECODER) CHECK_FLOW=decoder CHECK_DEF=$(DECODER_DIR)/placed.def LEF_FILES="$(CELL_LEFS)" \
	  $(call open_layout,scripts/check_floorplan.tcl,$(DECODER_DIR)/logs/check_floorplan.log) \
	  > $(DECODER_DIR)/logs/check_floorplan.out 2>&1; status=$$?; grep '^check:' $(DECODER_DIR)/logs/check_floorplan.out; \
	  grep -q '^check: $(DECODER): .* 0 missed' $(DECODER_DIR)/logs/check_floorplan.out && test $$status -eq 0
	CHECK_LEVEL=$(CHIP) CHECK_FLOW=chip CHECK_DEF=$(CHIP_DIR)/placed.def LEF_FILES="$(CHIP_LEFS)" \
	  CHECK_PARTITION_CHAINS=$(DECODER_DIR)/scan_chains.rpt CHECK_PARTITION_METRICS=$(DECODER_DIR)/placed.metrics \
	  $(call open_layout,scripts/check_floorplan.tcl,$(CHIP_DIR)/logs/check_floorplan.log) \
	  > $(CHIP_DIR)/logs/check_floorplan.out 2>&1; status=$$?; grep '^check:' $(CHIP_DIR)/logs/check_floorplan.out; \
	  grep -q '^check: $(CHIP): .* 0 missed' $(CHIP_DIR)/logs/check_floorplan.out && test $$status -eq 0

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

# Pictures of both routed levels, for the README
pictures-routed: $(DECODER_DIR)/final.odb $(CHIP_DIR)/final.odb
	mkdir -p doc/images $(BUILD)/pictures
	PICTURE_DEF=$(DECODER_DIR)/final.def PICTURE_PNG=$(BUILD)/pictures/decoder_routed.png PICTURE_ROUTED=1 \
	  PICTURE_PIXELS=$(PICTURE_PIXELS) LEF_FILES="$(CELL_LEFS)" \
	  $(call open_layout,scripts/picture.tcl,$(DECODER_DIR)/logs/picture_routed.log) | grep '^picture:'
	PICTURE_DEF=$(CHIP_DIR)/final.def PICTURE_PNG=$(BUILD)/pictures/chip_routed.png PICTURE_ROUTED=1 \
	  PICTURE_PIXELS=$(PICTURE_PIXELS) LEF_FILES="$(CHIP_LEFS)" \
	  $(call open_layout,scripts/picture.tcl,$(CHIP_DIR)/logs/picture_routed.log) | grep '^picture:'
	convert $(BUILD)/pictures/decoder_routed.png -resize 40% -colors 16 -strip \
	  -set comment 'Made by make pictures-routed from the routed DEF' doc/images/decoder_routed.png
	convert $(BUILD)/pictures/chip_routed.png -resize 40% -colors 16 -strip \
	  -set comment 'Made by make pictures-routed from the routed DEF' doc/images/chip_routed.png

# The routed chip with its spare groups and metal revision pairs outlined, for the documents
SPARES_PICTURE_AREA ?= 0 0 3280 3280

spares-picture: $(CHIP_DIR)/final.odb
	mkdir -p doc/images $(BUILD)/pictures
	PICTURE_DEF=$(CHIP_DIR)/final.def PICTURE_PNG=$(BUILD)/pictures/chip_spares.png PICTURE_PIXELS=2400 \
	  PICTURE_AREA="$(SPARES_PICTURE_AREA)" PICTURE_ROUTED=1 LEF_FILES="$(CHIP_LEFS)" \
	  $(call open_layout,scripts/picture.tcl,$(CHIP_DIR)/logs/picture_spares.log) | grep '^picture:'
	python3 scripts/mark_cells.py --def $(CHIP_DIR)/final.def --lef $(CELL_LEFS) --area $(SPARES_PICTURE_AREA) \
	  --patterns 'spare_*' '*u_metal_bit*' --image $(BUILD)/pictures/chip_spares.png \
	  --output $(BUILD)/pictures/chip_spares_marked.png
	convert $(BUILD)/pictures/chip_spares_marked.png -resize 30% -colors 16 -strip \
	  -set comment 'Made by make spares-picture from the routed chip DEF' doc/images/chip_spares.png

# The core ring at the south-west corner of the routed chip, with the power grid shown, for the documents
RING_PICTURE_AREA ?= 300 300 420 420

ring-picture: $(CHIP_DIR)/final.odb
	mkdir -p doc/images $(BUILD)/pictures
	PICTURE_DEF=$(CHIP_DIR)/final.def PICTURE_PNG=$(BUILD)/pictures/chip_ring_corner.png PICTURE_PIXELS=1200 \
	  PICTURE_AREA="$(RING_PICTURE_AREA)" PICTURE_ROUTED=1 PICTURE_POWER=1 LEF_FILES="$(CHIP_LEFS)" \
	  $(call open_layout,scripts/picture.tcl,$(CHIP_DIR)/logs/picture_ring.log) | grep '^picture:'
	convert $(BUILD)/pictures/chip_ring_corner.png -resize 50% -colors 32 -strip \
	  -set comment 'Made by make ring-picture from the routed chip DEF' doc/images/chip_ring_corner.png

# ---------------------------------------------------------------- clocks, sign-off and hand-off

# Core clock insertion from the pad and skew over every sink, flat across both levels, at the slow and fast corners
# The limits are those of the specification's Clocking section.
CLOCK_LIMITS = CLOCK_INSERTION_LIMIT=3.5 CLOCK_SKEW_LIMIT=0.6 CLOCK_PARTITION_LIMIT=0.3 CLOCK_SRAM_PINS="A_CLK B_CLK" \
  CLOCK_SRAM_REACH=150 CLOCK_PAD_PIN=u_pad_core_clk/pad
clock_libs_slow = $(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow)
clock_libs_fast = $(cell_lib_fast) $(io_lib_fast) $(sram_libs_fast)
CLOCK_CHIP_DIR ?= $(CHIP_DIR)
CLOCK_DIR      ?= $(BUILD)/clocks
CLOCK_INPUTS = $(CLOCK_CHIP_DIR)/final.odb $(CLOCK_CHIP_DIR)/final.def $(DECODER_DIR)/final.odb $(foreach corner,slow fast,$(CLOCK_CHIP_DIR)/final_$(corner).spef \
               $(DECODER_DIR)/final_$(corner).spef)
clock_session = $(CLOCK_LIMITS) CLOCK_CORNER=$(1) CLOCK_LIBS="$(clock_libs_$(1))" CLOCK_TOP=$(CHIP) \
  CLOCK_NETLISTS="$(CLOCK_CHIP_DIR)/final.v $(DECODER_DIR)/final.v" CLOCK_SDC=$(CHIP_SDC) CLOCK_PARTITION=u_core/u_decoder \
  CLOCK_SPEFS="top $(CLOCK_CHIP_DIR)/final_$(1).spef u_core\\/u_decoder $(DECODER_DIR)/final_$(1).spef" \
  CLOCK_DEF=$(CLOCK_CHIP_DIR)/final.def CLOCK_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" $(3) \
  $(call timer,scripts/clock_report.tcl,$(2))

clock-report: $(CLOCK_INPUTS)
	mkdir -p $(CLOCK_DIR)
	status=0; \
	$(call clock_session,slow,$(CLOCK_DIR)/slow.out) || status=1; grep '^clock:' $(CLOCK_DIR)/slow.out; \
	$(call clock_session,fast,$(CLOCK_DIR)/fast.out) || status=1; grep '^clock:' $(CLOCK_DIR)/fast.out; \
	exit $$status

# The clock report must fail on a chip whose partition feed buffer is swapped for a delay cell
test-clock-report: $(CLOCK_INPUTS)
	mkdir -p $(BUILD)/tests
	sed 's/^ sg13g2_buf_16 partition_clock_feed / sg13g2_dlygate4sd3_1 partition_clock_feed /' $(CHIP_DIR)/final.v \
	  > $(BUILD)/tests/late_partition.v
	! cmp -s $(CHIP_DIR)/final.v $(BUILD)/tests/late_partition.v
	! $(call clock_session,slow,$(BUILD)/tests/bad_clock.out,CLOCK_NETLIST_OVERRIDE=$(BUILD)/tests/late_partition.v)
	grep '^clock:' $(BUILD)/tests/bad_clock.out
	grep -q '^clock: MISS slow partition_match' $(BUILD)/tests/bad_clock.out
	@echo "test: the clock report failed on the late partition feed as it must"

# The clock report must fail on a chip whose SRAM clock pin hangs on a far leaf: u_buf0_bank0's A_CLK on the leaf
# of u_buf1_bank2, at the other end of the die
test-clock-sram: $(CLOCK_INPUTS)
	mkdir -p $(BUILD)/tests
	far=$$(sed -n '/u_core\/u_buf1_bank2\/u_macro /,/);/s/^ *\.B_CLK(\([^)]*\)).*/\1/p' $(CLOCK_CHIP_DIR)/final.v); \
	  test -n "$$far" && sed '/u_core\/u_buf0_bank0\/u_macro /,/);/s/^\( *\.A_CLK(\)[^)]*/\1'"$$far"'/' \
	  $(CLOCK_CHIP_DIR)/final.v > $(BUILD)/tests/far_sram_clock.v
	! cmp -s $(CLOCK_CHIP_DIR)/final.v $(BUILD)/tests/far_sram_clock.v
	! $(call clock_session,slow,$(BUILD)/tests/far_sram_clock.out,CLOCK_NETLIST_OVERRIDE=$(BUILD)/tests/far_sram_clock.v)
	grep '^clock:' $(BUILD)/tests/far_sram_clock.out
	grep -q '^clock: MISS slow sram_leaf: .*u_core/u_buf0_bank0/u_macro/A_CLK' $(BUILD)/tests/far_sram_clock.out
	@echo "test: the clock report failed on the SRAM clock pin on a far leaf as it must"

# Both levels to GDS, the sign-off command on each, then the project's own checks; the first failure stops it
# The partition's run must end before the chip's, whose levels, lvs and power checks read its report.
CORNER_SPEFS := $(foreach corner,$(CORNERS),$(DECODER_DIR)/final_$(corner).spef $(CHIP_DIR)/final_$(corner).spef)

# Every item runs even when an earlier one fails, so that one failure hides no other; the summary at the end
# gives a line for each, and make fails if any item did. A sign-off run counts by its exit status and shows its
# verdict line, so an OPEN verdict is listed as such.
SIGNOFF_LOGS := $(BUILD)/signoff/logs
signoff_item = { { $(2); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
  status=$$(cat $(SIGNOFF_LOGS)/$(1).status 2>/dev/null || echo 1); \
  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
  if [ "$$status" = 0 ]; then word=PASS; else word=FAIL; fi; \
  echo "$$word  $(1)$${verdict:+: $$verdict}" >> $(SIGNOFF_LOGS)/summary.txt; }

SIGNOFF_SCRIPTS ?= clock-report test-clock-report test-clock-sram check-floorplan equiv four-state loop-latency \
                   check-pad-list bus-report test-extract pin-edge-jogs spare-reach test-spare-reach test-topmetal2-wide
SIGNOFF_FINAL_SCRIPTS ?= flat-timing scan-shift test-scan-trace-spare

signoff: gds-decoder routed-views-decoder gds-chip $(CORNER_SPEFS)
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_item,signoff-$(DECODER),signoff run signoff/$(DECODER).toml -j 8 --out $(BUILD)/signoff/$(DECODER))
	$(call signoff_item,signoff-$(CHIP),signoff run signoff/$(CHIP).toml -j 8 --out $(BUILD)/signoff/$(CHIP))
	$(foreach item,$(SIGNOFF_SCRIPTS),$(call signoff_item,$(item),$(MAKE) --no-print-directory $(item));)
	$(foreach item,$(SIGNOFF_FINAL_SCRIPTS),\
	  $(call signoff_item,$(item),$(MAKE) --no-print-directory $(item) CHIP_FINAL_NETLIST=$(CHIP_DIR)/final.v \
	    DECODER_FINAL_NETLIST=$(DECODER_DIR)/final.v CHIP_FINAL_SPEF=$(CHIP_DIR)/final_%.spef \
	    DECODER_FINAL_SPEF=$(DECODER_DIR)/final_%.spef);)
	@echo "make signoff: summary"
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

MODES := func shift

# Test-mode views of the routed partition, for timing scan paths at the chip; the chip's layout reads the func views
DECODER_SHIFT_SDC ?= constraints/$(DECODER).shift.sdc
DECODER_SHIFT_VIEWS := $(foreach corner,$(CORNERS),$(DECODER_DIR)/routed_views_shift/$(DECODER)_shift_$(corner).lib)

$(DECODER_DIR)/views_shift.sdc: $(DECODER_SHIFT_SDC)
	grep -v set_driving_cell $< > $@

$(DECODER_DIR)/routed_views_shift.sha: FORCE $(FLOW_COMMON) flow/decoder/views.tcl $(DECODER_DIR)/final.odb \
                                        $(DECODER_DIR)/views_shift.sdc scripts/corner_spef.py
	$(call stamp,$@,$(filter-out FORCE,$^))

# The design name only names the library and its file. The slow session also writes the abstract, which must
# equal the func views' one, so it is compared and dropped.
$(DECODER_DIR)/routed_views_shift/$(DECODER)_shift_%.lib: $(DECODER_DIR)/routed_views_shift.sha $(DECODER_DIR)/views_shift.sdc \
                                                         $(DECODER_DIR)/final_%.spef
	mkdir -p $(@D)
	$(call run_stage,$(DECODER_DIR),routed_views_shift_$*,flow/decoder/views.tcl,$(DECODER_DIR)/final.odb,\
	  DESIGN_NAME=$(DECODER)_shift VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SPEF=$(DECODER_DIR)/final_$*.spef \
	  LIB_FILES="$(cell_lib_$*)" SDC_FILE=$(DECODER_DIR)/views_shift.sdc)
	if [ -f $(@D)/$(DECODER)_shift.lef ]; then \
	  cmp $(@D)/$(DECODER)_shift.lef $(DECODER_DIR)/routed_views/$(DECODER).lef && rm $(@D)/$(DECODER)_shift.lef; \
	fi

routed-views-shift-decoder: $(DECODER_SHIFT_VIEWS)

# Scan ports' arcs in each shift view against the func view, then scan paths through the shift views at the chip
shift_view_arcs = { $(PYTHON_EXE) scripts/view_arcs.py --func $(1) --shift $(2) > $(3) 2>&1; status=$$?; \
  grep '^views:' $(3) || tail -20 $(3); test $$status -eq 0; }
shift_view_timing = { SHIFT_CORNER=$(1) SHIFT_LIBS="$(cell_lib_$(1)) $(io_lib_$(1)) $(sram_libs_$(1)) $(2)" \
  SHIFT_NETLIST=$(CHIP_DIR)/final.v SHIFT_SPEF=$(CHIP_DIR)/final_$(1).spef SHIFT_SDC=$(CHIP_SHIFT_SDC) \
  SHIFT_PARTITION=u_core/u_decoder $(call timer,scripts/shift_view_timing.tcl,$(3)); status=$$?; \
  grep '^views:' $(3) || tail -20 $(3); test $$status -eq 0; }
SHIFT_VIEW_DIR := $(BUILD)/shift-views

check-shift-views: $(DECODER_SHIFT_VIEWS) $(DECODER_ROUTED_VIEWS) $(CHIP_DIR)/final.v \
                   $(foreach corner,slow fast,$(CHIP_DIR)/final_$(corner).spef)
	mkdir -p $(SHIFT_VIEW_DIR)
	$(foreach corner,$(CORNERS),$(call shift_view_arcs,$(DECODER_DIR)/routed_views/$(DECODER)_$(corner).lib,\
	  $(DECODER_DIR)/routed_views_shift/$(DECODER)_shift_$(corner).lib,$(SHIFT_VIEW_DIR)/arcs_$(corner).out) &&) true
	$(foreach corner,slow fast,$(call shift_view_timing,$(corner),\
	  $(DECODER_DIR)/routed_views_shift/$(DECODER)_shift_$(corner).lib,$(SHIFT_VIEW_DIR)/timing_$(corner).out) &&) true

# The arc check must fail on a func view given as the shift view
test-shift-views: $(DECODER_ROUTED_VIEWS)
	mkdir -p $(SHIFT_VIEW_DIR)/test
	! $(call shift_view_arcs,$(DECODER_DIR)/routed_views/$(DECODER)_fast.lib,\
	  $(DECODER_DIR)/routed_views/$(DECODER)_fast.lib,$(SHIFT_VIEW_DIR)/test/func_as_shift.out)
	grep -q '^views: FAIL .*scan_en' $(SHIFT_VIEW_DIR)/test/func_as_shift.out
	@echo "test: the arc check failed on the func view given as the shift view, as it must"

# Stand-alone constraints for the hand-off, written from the routed layouts and checked in a fresh timer session
# against the project's constraints. The partition's differ by corner, the chip's are one file per mode.
# An ECO's hand-off names its chip folder here
HANDOFF_CHIP_DIR ?= $(CHIP_DIR)
HANDOFF_SDC_DIR := $(BUILD)/handoff-sdc
DECODER_HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_SDC_DIR)/$(DECODER).$(mode).$(corner).sdc))
CHIP_HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF_SDC_DIR)/$(CHIP).$(mode).sdc)
chip_partition_lib_func = $(DECODER_DIR)/routed_views/$(DECODER)_$(1).lib
chip_partition_lib_shift = $(DECODER_DIR)/routed_views_shift/$(DECODER)_shift_$(1).lib

# Step, level, mode, corner, netlist, SPEF, libraries, stand-alone file, log, further variables
handoff_sdc = { $(10) HANDOFF_STEP=$(1) HANDOFF_TOP=$(2) HANDOFF_SDC=constraints/$(2).$(3).sdc HANDOFF_CORNER=$(4) \
  HANDOFF_NETLIST=$(strip $(5)) HANDOFF_SPEF=$(strip $(6)) HANDOFF_LIBS="$(strip $(7))" HANDOFF_OUT=$(strip $(8)) \
  HANDOFF_FIGURES=$(basename $(strip $(8))).figures HANDOFF_TARGET=handoff-sdc \
  $(call timer,scripts/handoff_sdc.tcl,$(strip $(9))); status=$$?; \
  grep '^handoff-sdc:' $(9) || tail -20 $(9); test $$status -eq 0; }

# Write, then check in a session of its own
decoder_handoff_sdc = mkdir -p $(HANDOFF_SDC_DIR)/logs && \
  $(foreach step,write check,$(call handoff_sdc,$(step),$(DECODER),$(1),$(2),$(DECODER_DIR)/final.v,\
    $(DECODER_DIR)/final_$(2).spef,$(cell_lib_$(2)),$(3),$(HANDOFF_SDC_DIR)/logs/$(notdir $(basename $(3))).$(step).out) &&) true

$(HANDOFF_SDC_DIR)/$(DECODER).func.%.sdc: scripts/handoff_sdc.tcl constraints/$(DECODER).func.sdc $(DECODER_DIR)/final.v \
                                          $(DECODER_DIR)/final_%.spef
	$(call decoder_handoff_sdc,func,$*,$@)

$(HANDOFF_SDC_DIR)/$(DECODER).shift.%.sdc: scripts/handoff_sdc.tcl constraints/$(DECODER).shift.sdc $(DECODER_DIR)/final.v \
                                           $(DECODER_DIR)/final_%.spef
	$(call decoder_handoff_sdc,shift,$*,$@)

# The chip's file is written at the slow corner and checked there and at the fast one, where it is written again and
# must come out the same
chip_handoff_sdc = mkdir -p $(HANDOFF_SDC_DIR)/logs/fast && \
  $(foreach corner,slow fast,$(foreach step,write check,$(call handoff_sdc,$(step),$(CHIP),$(1),$(corner),\
    $(HANDOFF_CHIP_DIR)/final.v,$(HANDOFF_CHIP_DIR)/final_$(corner).spef,\
    $(cell_lib_$(corner)) $(io_lib_$(corner)) $(sram_libs_$(corner)) $(call chip_partition_lib_$(1),$(corner)),\
    $(if $(filter fast,$(corner)),$(dir $(2))logs/fast/$(notdir $(2)),$(2)),\
    $(HANDOFF_SDC_DIR)/logs/$(CHIP).$(1).$(corner).$(step).out) &&)) \
  cmp $(2) $(dir $(2))logs/fast/$(notdir $(2))

$(HANDOFF_SDC_DIR)/$(CHIP).func.sdc: scripts/handoff_sdc.tcl constraints/$(CHIP).func.sdc $(HANDOFF_CHIP_DIR)/final.v \
                                     $(foreach corner,slow fast,$(HANDOFF_CHIP_DIR)/final_$(corner).spef) $(DECODER_ROUTED_VIEWS)
	$(call chip_handoff_sdc,func,$@)

$(HANDOFF_SDC_DIR)/$(CHIP).shift.sdc: scripts/handoff_sdc.tcl constraints/$(CHIP).shift.sdc $(HANDOFF_CHIP_DIR)/final.v \
                                      $(foreach corner,slow fast,$(HANDOFF_CHIP_DIR)/final_$(corner).spef) $(DECODER_SHIFT_VIEWS)
	$(call chip_handoff_sdc,shift,$@)

handoff-sdc: $(DECODER_HANDOFF_SDCS) $(CHIP_HANDOFF_SDCS)

# The check must fail on a partition file whose resolved clock arrival is 0.1 ns late
test-handoff-sdc: $(DECODER_DIR)/final.v $(DECODER_DIR)/final_slow.spef
	mkdir -p $(HANDOFF_SDC_DIR)/test
	$(call handoff_sdc,write,$(DECODER),func,slow,$(DECODER_DIR)/final.v,\
	  $(DECODER_DIR)/final_slow.spef,$(cell_lib_slow),$(HANDOFF_SDC_DIR)/test/$(DECODER).func.slow.sdc,\
	  $(HANDOFF_SDC_DIR)/test/late.write.out,HANDOFF_ARRIVAL_SHIFT=0.1)
	! $(call handoff_sdc,check,$(DECODER),func,slow,$(DECODER_DIR)/final.v,$(DECODER_DIR)/final_slow.spef,\
	  $(cell_lib_slow),$(HANDOFF_SDC_DIR)/test/$(DECODER).func.slow.sdc,$(HANDOFF_SDC_DIR)/test/late.check.out)
	grep -q '^handoff-sdc: FAIL $(DECODER).func.slow.sdc at slow: .* slacks differ' $(HANDOFF_SDC_DIR)/test/late.check.out
	@echo "test: the stand-alone check failed on a clock arrival 0.1 ns late, as it must"

# Hand-off views of both levels, with a manifest of what was built
HANDOFF := $(BUILD)/handoff
handoff_level = \
  cp $(1)/final.v $(HANDOFF)/netlist/$(2).v && \
  $(foreach corner,$(CORNERS),cp $(1)/final_$(corner).spef $(HANDOFF)/spef/$(2)_$(corner).spef && \
    cp $(3)/$(2)_$(corner).lib $(HANDOFF)/lib/ &&) \
  cp $(3)/$(2).lef $(HANDOFF)/lef/ && \
  cp $(4) $(HANDOFF)/sdc/

HANDOFF_SOURCE = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)

handoff: gds-decoder routed-views-decoder $(HANDOFF_CHIP_DIR)/final.gds $(foreach corner,$(CORNERS),\
         $(DECODER_DIR)/final_$(corner).spef $(HANDOFF_CHIP_DIR)/final_$(corner).spef $(HANDOFF_CHIP_DIR)/views/$(CHIP)_$(corner).lib) \
         $(DECODER_SHIFT_VIEWS) $(DECODER_HANDOFF_SDCS) $(CHIP_HANDOFF_SDCS)
	$(MAKE) --no-print-directory check-pad-list PAD_DEF=$(HANDOFF_CHIP_DIR)/final.def
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/doc
	echo "hawfinch-ecc $(HANDOFF_SOURCE)" > $(HANDOFF)/SOURCE
	cp $(HANDOFF_CHIP_DIR)/final.gds $(HANDOFF)/gds/$(CHIP).gds
	cp $(DECODER_DIR)/final.gds $(HANDOFF)/gds/$(DECODER).gds
	$(call handoff_level,$(DECODER_DIR),$(DECODER),$(DECODER_DIR)/routed_views,$(DECODER_HANDOFF_SDCS))
	cp $(DECODER_SHIFT_VIEWS) $(HANDOFF)/lib/
	$(call handoff_level,$(HANDOFF_CHIP_DIR),$(CHIP),$(HANDOFF_CHIP_DIR)/views,$(CHIP_HANDOFF_SDCS))
	cp doc/pad_list.rst $(HANDOFF)/doc/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | \
	  while read -r file; do printf '%s %12d %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; \
	  done > MANIFEST
	@echo "handoff: $(HANDOFF_SOURCE) into $(HANDOFF)"
	@awk '{printf "handoff: %-44s %12d bytes\n", $$3, $$2}' $(HANDOFF)/MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files"

# ---------------------------------------------------------------- tests

# The continuous-integration checks
ci:
	scripts/ci.sh

# The chip testbench's twelve runs, without the sign-off command
bench:
	tb/run_bench.sh

# Hand mutants of STATUS bits 6 and 7, REVISION and the drained block's report reset, each through the runs that
# can see it
hand-mutants:
	tests/mutants/run_hand_mutants.sh

# Surviving mutants proved against the RTL from reset, beside the controls that must differ
mutant-proofs:
	BUILD=$(BUILD) THREADS=$(THREADS) SRAM_DIR=$(SRAM_DIR) taskset -c $(CPUS) sh tests/mutants/run_proofs.sh

# The model must give the testbench's UNVERIFIED block, and must fail to on another case's block
unverified-block:
	python3 tests/unverified_block.py

test-unverified-block:
	mkdir -p $(SIM_BUILD)
	! python3 tests/unverified_block.py tests/cases/failure.in.hex > $(SIM_BUILD)/unverified.out
	grep '^unverified: FAIL' $(SIM_BUILD)/unverified.out

# Unit tests of the I/O units, the core control and the partition
unit-tests:
	tests/unit/run_io.sh
	tests/unit/run_core.sh
	tests/unit/run_decoder.sh
	UNIT_BUILD_DIR=$(abspath $(BUILD))/units tests/unit/run_decoder_units.sh

clean:
	rm -rf $(DECODER_DIR) $(CHIP_DIR) $(BUILD)/sizes

FORCE:

# ---------------------------------------------------------------- scan shift and flat timing

include tools/scan.mk

.PHONY: scan-shift flat-timing

# Final netlists of both levels, the placed ones until the levels are routed
CHIP_FINAL_NETLIST    ?= $(CHIP_DIR)/placed.v
DECODER_FINAL_NETLIST ?= $(DECODER_DIR)/placed.v
CHIP_SCAN_CHAINS      ?= $(CHIP_DIR)/scan_chains.rpt
SCAN_FLAT_DIR         ?= $(BUILD)/scanflat

# Files of the placed stage
$(CHIP_DIR)/placed.v $(CHIP_DIR)/placed.def $(CHIP_DIR)/scan_chains.rpt: $(CHIP_DIR)/placed.odb
$(DECODER_DIR)/placed.v $(DECODER_DIR)/placed.def: $(DECODER_DIR)/placed.odb

# Shift through every chain of the chip netlist, partition included, in two- and four-state simulation
scan-shift: $(CHIP_FINAL_NETLIST) $(DECODER_FINAL_NETLIST) $(CHIP_SCAN_CHAINS)
	SCAN_CHIP_NETLIST=$(CHIP_FINAL_NETLIST) SCAN_DECODER_NETLIST=$(DECODER_FINAL_NETLIST) \
	  SCAN_CHAINS=$(CHIP_SCAN_CHAINS) SCAN_DIR=$(SCAN_FLAT_DIR)/scan SCAN_FOUR_STATE="$(SCAN_FOUR_STATE)" \
	  SCAN_CELL_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  tests/scan/run_scan_shift.sh

# Metal2 along the SRAM pin edges of the routed chip
# The SRAM abstracts leave out 0.26 um of each pin's Metal2 behind its port, so a wire that runs inside the
# pin edge can make a notch against it that the router cannot see. The query fails on such a notch.
PIN_EDGE_DEF ?= $(CHIP_DIR)/final.def
pin-edge-jogs: $(PIN_EDGE_DEF)
	python3 scripts/pin_edge_jogs.py --def $(PIN_EDGE_DEF) --lef $(SRAM_LEFS) --band 0.48

# The scan trace on a bad input: a chained flip-flop renamed as a spare
test-scan-trace-spare: $(CHIP_FINAL_NETLIST) $(DECODER_FINAL_NETLIST) $(CHIP_SCAN_CHAINS)
	python3 tests/scan/test_spare_on_chain.py --chip $(CHIP_FINAL_NETLIST) \
	  --partition-netlist $(DECODER_FINAL_NETLIST) --report $(CHIP_SCAN_CHAINS) --work $(BUILD)/tests/spare_on_chain

# The routed-wire extraction's reader of cut resistances, on the kit's technology LEF and on a bad copy
test-extract:
	tclsh tests/extract/test_cut_resistance.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(BUILD)/tests/extract

# Flat timing of both levels, one session for each mode and corner
# Without extracted parasitics, each level's wires are estimated from its placement and the clocks stay ideal.
CHIP_FINAL_DEF     ?= $(CHIP_DIR)/placed.def
DECODER_FINAL_DEF  ?= $(DECODER_DIR)/placed.def
CHIP_FINAL_SPEF    ?=
DECODER_FINAL_SPEF ?=
FLAT_CLOCK_TREES   ?= $(if $(CHIP_FINAL_SPEF),1,0)
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= slow fast
FLAT_DIR           := $(SCAN_FLAT_DIR)/timing

flat_kit_libs  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
flat_libs_slow := $(flat_kit_libs)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(flat_kit_libs)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(sram_libs_slow)
flat_libs_fast := $(flat_kit_libs)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(flat_kit_libs)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(sram_libs_fast)
# Extracted SPEF of a level at a corner, % standing for the corner, else the placement estimate
flat_spef = $(if $($(1)_FINAL_SPEF),$(subst %,$(2),$($(1)_FINAL_SPEF)),$(FLAT_DIR)/$($(1)).estimate.spef)

flat_estimate = FLAT_ESTIMATE_DEF=$(2) FLAT_ESTIMATE_SPEF=$(FLAT_DIR)/$(1).estimate.spef LEF_FILES="$(3)" \
  FLAT_LIBS="$(flat_libs_slow)" $(call open_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1).estimate.log) \
  > $(FLAT_DIR)/$(1).estimate.out 2>&1 || { tail -20 $(FLAT_DIR)/$(1).estimate.out; exit 1; }; \
  grep '^flat:' $(FLAT_DIR)/$(1).estimate.out

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(flat_libs_$(2))" FLAT_SDC=constraints/$(CHIP).$(1).sdc \
  FLAT_CHIP_NETLIST=$(CHIP_FINAL_NETLIST) FLAT_DECODER_NETLIST=$(DECODER_FINAL_NETLIST) \
  FLAT_CHIP_SPEF=$(call flat_spef,CHIP,$(2)) FLAT_DECODER_SPEF=$(call flat_spef,DECODER,$(2)) \
  FLAT_CLOCK_TREES=$(FLAT_CLOCK_TREES) FLAT_CORE_PERIOD=$(FLAT_CORE_PERIOD) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
  $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log) > $(FLAT_DIR)/$(1)_$(2).out 2>&1 && \
  grep -q '^flat: PASS' $(FLAT_DIR)/$(1)_$(2).out; echo $$? > $(FLAT_DIR)/$(1)_$(2).status; \
  grep '^flat:' $(FLAT_DIR)/$(1)_$(2).out || tail -20 $(FLAT_DIR)/$(1)_$(2).out;

flat-timing: $(CHIP_FINAL_NETLIST) $(DECODER_FINAL_NETLIST) $(if $(CHIP_FINAL_SPEF),,$(CHIP_FINAL_DEF)) \
             $(if $(DECODER_FINAL_SPEF),,$(DECODER_FINAL_DEF))
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(if $(CHIP_FINAL_SPEF),,$(call flat_estimate,$(CHIP),$(CHIP_FINAL_DEF),$(CHIP_LEFS)))
	$(if $(DECODER_FINAL_SPEF),,$(call flat_estimate,$(DECODER),$(DECODER_FINAL_DEF),$(CELL_LEFS)))
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner))))
	@sessions=$$(ls $(FLAT_DIR)/*.status 2> /dev/null | wc -l); \
	failed=$$(grep -L '^0$$' $(FLAT_DIR)/*.status 2> /dev/null | xargs -r -n 1 basename -s .status); \
	if [ "$$sessions" -eq 0 ] || [ -n "$$failed" ]; then echo "flat timing: FAIL" $$failed; exit 1; fi; \
	echo "flat timing: PASS in $$sessions sessions"

# ---------------------------------------------------------------- long buses

.PHONY: bus-report test-bus-report

# The chip's extracted final stage once it exists, else its placement, read as they are without building them
BUS_STAGE  ?= $(if $(wildcard $(CHIP_DIR)/final_slow.spef),final,placed)
BUS_DEF    ?= $(CHIP_DIR)/$(BUS_STAGE).def
BUS_SPEF   ?= $(if $(filter final,$(BUS_STAGE)),$(CHIP_DIR)/final_%.spef)
BUS_DIR    ?= $(BUILD)/bus
BUS_COMMIT  = $(shell git rev-parse --short HEAD 2> /dev/null)$(if $(shell git status --porcelain --untracked-files=no 2> /dev/null),+changes)

bus_report = BUS_DEF=$(BUS_DEF) BUS_SPEF=$(BUS_SPEF) BUS_DIR=$(BUS_DIR) BUS_CSV=$(2) BUS_SDC=$(CHIP_SDC) \
  BUS_SLOW_LIBS="$(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow) $(DECODER_DIR)/routed_views/$(DECODER)_slow.lib" \
  BUS_FAST_LIBS="$(cell_lib_fast) $(io_lib_fast) $(sram_libs_fast) $(DECODER_DIR)/routed_views/$(DECODER)_fast.lib" \
  LEF_FILES="$(CHIP_LEFS)" BUS_COMMIT=$(BUS_COMMIT) $(call open_layout,scripts/bus_report.tcl,$(1))

# Width, place, layers, repeaters and slack of every segment of the long buses
bus-report:
	mkdir -p $(BUS_DIR)
	$(call bus_report,$(BUS_DIR)/bus_report.log,$(BUS_DIR)/bus_report.csv)

# The report must fail on a segment whose start pattern matches no register
test-bus-report:
	mkdir -p $(BUS_DIR)/test
	! BUS_EXTRA_SEGMENTS='{Test nowhere "bank-pair select" u_core/u_no_such_unit/data* u_core/u_scan_sequencer/rd_data*}' \
	  $(call bus_report,$(BUS_DIR)/test/missing.log,$(BUS_DIR)/test/missing.csv) > $(BUS_DIR)/test/missing.out 2>&1
	grep '^bus: FAIL' $(BUS_DIR)/test/missing.out
	grep -q '^bus: FAIL Test, nowhere to bank-pair select: no register matches u_core/u_no_such_unit/data\*' \
	  $(BUS_DIR)/test/missing.out
	@echo "test: the bus report failed on a pattern that matches nothing, as it must"
	! BUS_EXTRA_EDGE_GROUPS='{Test no_such_ input}' \
	  $(call bus_report,$(BUS_DIR)/test/missing_pin.log,$(BUS_DIR)/test/missing_pin.csv) > $(BUS_DIR)/test/missing_pin.out 2>&1
	grep '^bus: FAIL' $(BUS_DIR)/test/missing_pin.out
	grep -q '^bus: FAIL Test, u_core/u_decoder no_such_\* inputs: no input pin of u_core/u_decoder matches no_such_\*$$' \
	  $(BUS_DIR)/test/missing_pin.out
	@echo "test: the bus report failed on a partition pin prefix that matches nothing, as it must"

# ---------------------------------------------------------------- spare reach

.PHONY: spare-reach test-spare-reach

# Distance from every placed logic cell to its nearest spare group, on the final DEFs as they stand
SPARE_REACH_DIR ?= $(BUILD)/spare-reach
SPARE_REACH := python3 scripts/spare_reach.py --lef $(CELL_LEFS)

spare-reach:
	status=0; \
	$(SPARE_REACH) --def $(CHIP_DIR)/final.def --level chip --out-dir $(SPARE_REACH_DIR) || status=1; \
	$(SPARE_REACH) --def $(DECODER_DIR)/final.def --level partition --out-dir $(SPARE_REACH_DIR) || status=1; \
	exit $$status

# The reach check must fail on a cut DEF, on a chip without spares, on a pattern that matches no cell and over a
# tight limit, and still print its table in the last case
test-spare-reach:
	mkdir -p $(SPARE_REACH_DIR)/test
	head -c 5000000 $(DECODER_DIR)/final.def > $(SPARE_REACH_DIR)/test/cut.def
	! $(SPARE_REACH) --def $(SPARE_REACH_DIR)/test/cut.def --level partition --out-dir $(SPARE_REACH_DIR)/test \
	  > $(SPARE_REACH_DIR)/test/cut.out
	grep '^spare-reach: FAIL cannot parse' $(SPARE_REACH_DIR)/test/cut.out
	sed 's/spare_g/former_g/g' $(CHIP_DIR)/final.def > $(SPARE_REACH_DIR)/test/no_spares.def
	! $(SPARE_REACH) --def $(SPARE_REACH_DIR)/test/no_spares.def --level chip --out-dir $(SPARE_REACH_DIR)/test \
	  > $(SPARE_REACH_DIR)/test/no_spares.out
	grep '^spare-reach: FAIL no spare groups' $(SPARE_REACH_DIR)/test/no_spares.out
	! $(SPARE_REACH) --def $(CHIP_DIR)/final.def --level chip --interface 'host_port=u_core/u_host_port/*' \
	  --out-dir $(SPARE_REACH_DIR)/test > $(SPARE_REACH_DIR)/test/no_match.out
	grep '^spare-reach: FAIL interface host_port: u_core/u_host_port/\* matches no logic cell' \
	  $(SPARE_REACH_DIR)/test/no_match.out
	! $(SPARE_REACH) --def $(CHIP_DIR)/final.def --level chip --limit-um 100 --out-dir $(SPARE_REACH_DIR)/test \
	  > $(SPARE_REACH_DIR)/test/limit.out
	grep '^spare-reach: FAIL all logic: .* over the limit of 100 um' $(SPARE_REACH_DIR)/test/limit.out
	grep -q '^all logic ' $(SPARE_REACH_DIR)/test/limit.out
	@echo "test: the reach check failed on all four bad inputs as it must"

# ---------------------------------------------------------------- pad list

.PHONY: pad-list check-pad-list test-pad-list

PAD_DIR ?= $(BUILD)/pads
# The document describes the hand-off's chip
PAD_DEF ?= $(HANDOFF_CHIP_DIR)/final.def

# Pad tables of doc/pad_list.rst from the chip's final DEF, read as it is without building it
pad-list:
	$(PYTHON_EXE) scripts/pad_list.py --def $(PAD_DEF) --lef $(IO_LEFS) --update doc/pad_list.rst

check-pad-list:
	$(PYTHON_EXE) scripts/pad_list.py --def $(PAD_DEF) --lef $(IO_LEFS) --check doc/pad_list.rst

# The pad list must fail on a DEF with two pads swapped and a pad's net renamed
test-pad-list:
	mkdir -p $(PAD_DIR)/test
	printf 'swap u_pad_rc_data_0 u_pad_rc_data_1\n' > $(PAD_DIR)/test/bad_pads.edits
	python3 tests/cases/make_bad_floorplan.py $(PAD_DIR)/test/bad_pads.edits $(PAD_DEF) $(PAD_DIR)/test/swapped.def
	sed 's/^\( *\)- irq ( PIN irq )/\1- irq_pad ( PIN irq )/' $(PAD_DIR)/test/swapped.def > $(PAD_DIR)/test/bad_pads.def
	rm $(PAD_DIR)/test/swapped.def
	! $(PYTHON_EXE) scripts/pad_list.py --def $(PAD_DIR)/test/bad_pads.def --lef $(IO_LEFS) \
	  > $(PAD_DIR)/test/bad_pads.out 2>&1
	grep '^pads: FAIL' $(PAD_DIR)/test/bad_pads.out
	grep -q '^pads: FAIL west pad 3 is rc_data\[1\], the specification has rc_data\[0\]$$' $(PAD_DIR)/test/bad_pads.out
	grep -q '^pads: FAIL west pad 4 is rc_data\[0\], the specification has rc_data\[1\]$$' $(PAD_DIR)/test/bad_pads.out
	grep -q '^pads: FAIL u_pad_irq: its pad pin is on net irq_pad, the port irq is on irq$$' $(PAD_DIR)/test/bad_pads.out
	@echo "test: the pad list failed on two swapped pads and a renamed pad net, as it must"

# ---------------------------------------------------------------- TopMetal2 wide-line deck

.PHONY: test-topmetal2-wide

# The deck that the chip's sign-off reads for rule TM2.bR, on drawn pairs of lines with and without the miss
test-topmetal2-wide:
	$(PYTHON_EXE) tests/topmetal2_wide_deck.py $(BUILD)/topmetal2_wide

# Pairs of wide lines side by side on Metal1 to Metal5 and TopMetal2, which the kit's deck leaves out of its
# wide-line spacing rules; read by hand on a built GDS, outside CI and make signoff (about 9 minutes on the chip)
WIDE_PAIRS_GDS ?= $(CHIP_DIR)/final.gds

.PHONY: wide-metal-pairs
wide-metal-pairs:
	$(PYTHON_EXE) scripts/wide_metal_pairs.py --gds $(WIDE_PAIRS_GDS)
