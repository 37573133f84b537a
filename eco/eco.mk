# Metal-only ECO 2 on release 2.0's routed chip
#
# These rules stood in the Makefile, and ran in make signoff, at tag v2.1 (commit b86f476), where rtl/ and tb/
# were release 2.0's and eco/*.patch made release 2.1's. From release 3.0 the RTL carries the change, so the
# rules are kept here, outside the build, and run only from that commit.

ECO_DIR      := $(BUILD)/eco
ECO_CHIP_DIR := $(ECO_DIR)/$(CHIP)

# ---------------------------------------------------------------- functional ECOs on the routed chip

.PHONY: eco-sources eco-bench eco-synth eco-patch eco-final eco-gds eco-views eco-base-check eco-mutants \
        eco-unverified-block test-eco-unverified-block

ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE    := $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/models/*) $(wildcard tests/cases/*.hex)

# A copy of the RTL and the testbench with the ECO's patches applied; rtl/ and tb/ stay as the base release has them
$(ECO_SRC)/applied: $(ECO_TREE) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/models tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# The testbench's eleven runs on the patched RTL
eco-bench: $(ECO_SRC)/applied
	$(ECO_SRC)/tb/run_bench.sh

# Hand mutants of STATUS bit 7 and REVISION on the patched RTL, each through the runs that can see it
eco-mutants: $(ECO_SRC)/applied
	eco/run_mutants.sh

# The model must give the patched testbench's UNVERIFIED block, and must fail to on another case's block
eco-unverified-block:
	python3 tests/unverified_block.py

test-eco-unverified-block:
	mkdir -p $(ECO_DIR)/tests
	! python3 tests/unverified_block.py tests/cases/failure.in.hex > $(ECO_DIR)/tests/unverified.out
	grep '^unverified: FAIL' $(ECO_DIR)/tests/unverified.out

# Synthesis of the patched chip RTL, with the base release's settings; this netlist is the ECO's reference
ECO_RTL      := $(ECO_SRC)/rtl

$(ECO_CHIP_DIR)/synth.sha: FORCE $(ECO_SRC)/applied tools/synth.tcl $(CHIP_SDC)
	$(call stamp,$@,$(ECO_SRC)/rtl/*.sv tools/synth.tcl $(CHIP_SDC),$(ECO_RTL))

$(ECO_CHIP_DIR)/synth.v: $(ECO_CHIP_DIR)/synth.sha
	mkdir -p $(@D)/logs
	SYNTH_TOP=$(CHIP) SYNTH_OUT=$(@D) SYNTH_SDC=$(CHIP_SDC) SYNTH_RTL_DIRS="$(ECO_RTL)" \
	SYNTH_PACKAGES="$(wildcard $(ECO_RTL)/*_pkg.sv)" SYNTH_BLACKBOXES=$(DECODER) SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS= \
	SYNTH_LIBS="$(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow)" SYNTH_LEFS="$(CELL_LEFS) $(IO_LEFS) $(SRAM_LEFS)" \
	$(SYNTHESIS) > $(@D)/logs/synth.out 2>&1 || { tail -30 $(@D)/logs/synth.out; exit 1; }
	grep '^synthesis:' $(@D)/logs/synth.out

eco-synth: $(ECO_CHIP_DIR)/synth.v

# The patch: cones of the changed and new registers, on the nets of the base release's routed chip
ECO_LIBERTY := --liberty $(cell_lib_slow) --opaque $(io_lib_slow) $(sram_libs_slow) \
               --partition-lef $(DECODER_DIR)/routed_views/$(DECODER).lef

# The cells' fanout limit, which a reused net must keep, and the reach within which a new register may take a like
# clock or scan enable net where its neighbour's is full
ECO_LIMITS := --max-fanout 8 --spare-reach 250

# Name prefix of the ECO's new cells and nets, one for each ECO on a base
ECO_PREFIX ?= eco2_

# A metal-only ECO (1) takes spare cells and keeps every cell of the base where it is; otherwise (0) the patch
# places new cells and sweeps the gates that drive nothing
ECO_METAL_ONLY ?= 1

$(ECO_CHIP_DIR)/patch_script.sha: FORCE $(ECO_CHIP_DIR)/synth.v $(CHIP_DIR)/synth.v $(CHIP_DIR)/final.v $(CHIP_DIR)/final.def \
                                 scripts/eco_patch.py \
                                 $(DECODER_DIR)/routed_views/$(DECODER).lef
	$(call stamp,$@,$(filter-out FORCE,$^),$(ECO_LIMITS) $(ECO_PREFIX) $(ECO_METAL_ONLY))

$(ECO_CHIP_DIR)/patch.tcl: $(ECO_CHIP_DIR)/patch_script.sha
	mkdir -p $(@D)/logs
	python3 scripts/eco_patch.py $(ECO_LIBERTY) --release $(CHIP_DIR)/synth.v --patched $(ECO_CHIP_DIR)/synth.v \
	  --routed $(CHIP_DIR)/final.v --routed-def $(CHIP_DIR)/final.def $(ECO_LIMITS) --prefix $(ECO_PREFIX) \
	  $(if $(filter 1,$(ECO_METAL_ONLY)),--spares --cell-lef $(CELL_LEFS)) --output $(@D)/patch.json \
	  --report $(@D)/patch.rpt --tcl $@.new > $(@D)/logs/patch_script.out 2>&1 || \
	  { tail -20 $(@D)/logs/patch_script.out; exit 1; }
	grep -E '^eco: [0-9]+ (register|logic)' $(@D)/logs/patch_script.out
	mv $@.new $@

eco-patch: $(ECO_CHIP_DIR)/patch.tcl

$(ECO_CHIP_DIR)/%: export DESIGN_NAME = $(CHIP)
$(ECO_CHIP_DIR)/%: export SDC_FILE = $(CHIP_SDC)
$(ECO_CHIP_DIR)/%: export LIB_FILES = $(cell_lib_slow) $(io_lib_slow) $(sram_libs_slow) $(DECODER_DIR)/routed_views/$(DECODER)_slow.lib
$(ECO_CHIP_DIR)/%: export LEF_FILES = $(CHIP_LEFS)
$(ECO_CHIP_DIR)/%: export DECODER_SCAN_REPORT = $(DECODER_DIR)/scan_chains.rpt
$(ECO_CHIP_DIR)/%: export RELEASE_SCAN_REPORT = $(CHIP_DIR)/scan_chains.rpt

# Cells in, legalized with every other cell held, the changed nets routed again; or, metal-only, spares taken and
# the changed nets routed again with every cell held
ECO_STAGE := $(if $(filter 1,$(ECO_METAL_ONLY)),flow/eco/spares.tcl,flow/eco/patch.tcl)
ECO_FLOW := $(CHIP_FLOW) flow/eco/settings.tcl flow/eco/common.tcl $(ECO_STAGE) flow/eco/place.tcl flow/eco/chains.tcl

# A metal-only ECO starts from the base release's routed chip exactly
ECO_BASE_DEF_SHA ?= eco/base_chip_def.sha256

eco-base-check: $(CHIP_DIR)/final.def
	@$(if $(filter 1,$(ECO_METAL_ONLY)),cd $(CHIP_DIR) && sha256sum -c $(abspath $(ECO_BASE_DEF_SHA)) \
	  || { echo "eco: FAIL $(CHIP_DIR)/final.def is not the base release's"; exit 1; },true)

$(ECO_CHIP_DIR)/patch.sha: FORCE $(ECO_FLOW) $(ECO_CHIP_DIR)/patch.tcl $(CHIP_DIR)/final.odb \
                          $(CHIP_DIR)/scan_chains.rpt $(DECODER_DIR)/scan_chains.rpt
	$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO_CHIP_DIR)/patch.odb: $(ECO_CHIP_DIR)/patch.sha | eco-base-check
	mkdir -p $(@D)/reports
	cp $(CHIP_DIR)/reports/grt.global_route.rpt $(@D)/reports/
	$(call run_stage,$(@D),patch,$(ECO_STAGE),$(CHIP_DIR)/final.odb,$(CHIP_LATE) ECO_PATCH=$(@D)/patch.tcl)
	grep '^eco:' $(@D)/logs/patch.out | tail -6

# Markers and test-mode hold on the patched wires, then fill, extraction and reports, by the chip's own stages
$(ECO_CHIP_DIR)/eco.sha: FORCE $(CHIP_FLOW) flow/chip/eco.tcl $(ECO_CHIP_DIR)/patch.odb $(CHIP_SHIFT_SDC)
	$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO_CHIP_DIR)/eco.odb: $(ECO_CHIP_DIR)/eco.sha
	$(call run_stage,$(@D),eco,flow/chip/eco.tcl,$(@D)/patch.odb,$(CHIP_FAST_ONLY) SDC_FILE=$(CHIP_SHIFT_SDC))

# A metal-only ECO adds no hold buffer, so its final stage follows the patch directly
ECO_FINAL_INPUT := $(ECO_CHIP_DIR)/$(if $(filter 1,$(ECO_METAL_ONLY)),patch,eco).odb

$(ECO_CHIP_DIR)/final.sha: FORCE $(CHIP_FLOW) flow/chip/final.tcl $(ECO_FINAL_INPUT)
	$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO_CHIP_DIR)/final.odb: $(ECO_CHIP_DIR)/final.sha
	$(call run_stage,$(@D),final,flow/chip/final.tcl,$(ECO_FINAL_INPUT),$(CHIP_LATE))

$(ECO_CHIP_DIR)/final.spef $(ECO_CHIP_DIR)/final.v $(ECO_CHIP_DIR)/final.def: $(ECO_CHIP_DIR)/final.odb
$(ECO_CHIP_DIR)/scan_chains.rpt: $(ECO_CHIP_DIR)/patch.odb

$(ECO_CHIP_DIR)/final_%.spef: $(ECO_CHIP_DIR)/final.spef scripts/corner_spef.py
	python3 scripts/corner_spef.py --corner $* --input $< --output $@

$(ECO_CHIP_DIR)/routed.gds: $(ECO_CHIP_DIR)/final.odb $(DECODER_DIR)/final.gds scripts/stream_gds.py
	$(call chip_stream,$(ECO_CHIP_DIR))

# A metal-only ECO keeps the base release's device fill and fills the metal layers again
$(ECO_CHIP_DIR)/filled.gds: $(ECO_CHIP_DIR)/routed.gds $(DECODER_DIR)/routed_views/$(DECODER).lef scripts/fill_gds.py \
                            $(if $(filter 1,$(ECO_METAL_ONLY)),$(CHIP_DIR)/filled.gds)
	$(call chip_fill,$(ECO_CHIP_DIR),$(if $(filter 1,$(ECO_METAL_ONLY)),$(CHIP_DIR)/filled.gds))

$(ECO_CHIP_DIR)/final.gds: $(ECO_CHIP_DIR)/filled.gds
	$(call chip_seal,$(ECO_CHIP_DIR))

$(ECO_CHIP_DIR)/signoff.odb: $(ECO_CHIP_DIR)/final.odb scripts/export_odb.tcl
	$(call chip_export,$(ECO_CHIP_DIR))

ECO_CORNER_SPEFS := $(foreach corner,$(CORNERS),$(ECO_CHIP_DIR)/final_$(corner).spef)
ECO_VIEWS := $(ECO_CHIP_DIR)/views/$(CHIP).lef $(foreach corner,$(CORNERS),$(ECO_CHIP_DIR)/views/$(CHIP)_$(corner).lib)
$(eval $(call chip_views,$(ECO_CHIP_DIR)))

eco-views: $(ECO_VIEWS)

eco-final: $(ECO_CHIP_DIR)/final.odb
eco-gds: $(ECO_CHIP_DIR)/final.gds $(ECO_CHIP_DIR)/signoff.odb

# ---------------------------------------------------------------- ECO: layer XOR against the base release's GDS

.PHONY: eco-gds-xor test-eco-gds-xor

ECO_XOR_DIR := $(ECO_DIR)/gds-xor

# A metal-only ECO may change only the metal and via layers of the base release's GDS
eco-gds-xor: $(CHIP_DIR)/final.gds $(ECO_CHIP_DIR)/final.gds scripts/gds_xor.py
	mkdir -p $(ECO_XOR_DIR)
	$(PYTHON_EXE) scripts/gds_xor.py --base $(CHIP_DIR)/final.gds --eco $(ECO_CHIP_DIR)/final.gds --top $(CHIP) \
	  --out-csv $(ECO_XOR_DIR)/layers.csv > $(ECO_XOR_DIR)/gds_xor.log 2>&1 || { cat $(ECO_XOR_DIR)/gds_xor.log; exit 1; }
	grep '^gds-xor: .*differs\|^gds-xor: PASS' $(ECO_XOR_DIR)/gds_xor.log

# The XOR must fail on a copy of the ECO GDS with one Activ box added in the top cell, naming that layer alone
test-eco-gds-xor: $(ECO_CHIP_DIR)/final.gds scripts/gds_xor.py
	mkdir -p $(ECO_XOR_DIR)/tests
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).shapes(layout.layer(1, 0)).insert(db.DBox(1600, 1600, 1610, 1610)); \
	  layout.write(sys.argv[2])' $(ECO_CHIP_DIR)/final.gds $(ECO_XOR_DIR)/tests/extra_activ.gds $(CHIP)
	! $(PYTHON_EXE) scripts/gds_xor.py --base $(ECO_CHIP_DIR)/final.gds --eco $(ECO_XOR_DIR)/tests/extra_activ.gds \
	  --top $(CHIP) --out-csv $(ECO_XOR_DIR)/tests/extra_activ.csv > $(ECO_XOR_DIR)/tests/extra_activ.log 2>&1
	grep '^gds-xor: FAIL' $(ECO_XOR_DIR)/tests/extra_activ.log
	test $$(grep -c '^gds-xor: FAIL' $(ECO_XOR_DIR)/tests/extra_activ.log) -eq 1
	grep -q '^gds-xor: FAIL layer Activ.drawing 1/0 (below Metal1) differs by' $(ECO_XOR_DIR)/tests/extra_activ.log
	@echo "test: the GDS XOR failed on an ECO GDS with one Activ box added, naming Activ, as it must"

# ---------------------------------------------------------------- ECO: all stages, checks and sign-off

.PHONY: eco eco-checks eco-signoff check-eco-names test-eco-names eco-picture test-check-eco-floorplan

eco: eco-gds $(ECO_CORNER_SPEFS) $(ECO_CHIP_DIR)/scan_chains.rpt

# The floorplan check on the ECO chip must fail on a metal revision that the read nets do not give and on a taken
# spare left out of the record
test-check-eco-floorplan: $(ECO_CHIP_DIR)/final.def
	mkdir -p $(ECO_DIR)/tests
	awk '/^taken / && !dropped {dropped = 1; next} {print}' $(ECO_CHIP_DIR)/reports/patch.changes \
	  > $(ECO_DIR)/tests/patch.changes
	! CHECK_LEVEL=$(CHIP) CHECK_FLOW=chip CHECK_DEF=$(ECO_CHIP_DIR)/final.def LEF_FILES="$(CHIP_LEFS)" \
	  CHECK_PARTITION_CHAINS=$(DECODER_DIR)/scan_chains.rpt CHECK_PARTITION_METRICS=$(DECODER_DIR)/placed.metrics \
	  CHECK_TAKEN_SPARES=$(ECO_DIR)/tests/patch.changes CHECK_METAL_REVISION=0x00 \
	  $(call open_layout,scripts/check_floorplan.tcl,$(ECO_DIR)/tests/bad_eco_floorplan.log) \
	  > $(ECO_DIR)/tests/bad_eco_floorplan.out 2>&1
	grep '^check: MISS' $(ECO_DIR)/tests/bad_eco_floorplan.out
	grep -q '^check: MISS metal_value:.*0x01, 0x00 expected' $(ECO_DIR)/tests/bad_eco_floorplan.out
	grep -q '^check: MISS spare_counts:' $(ECO_DIR)/tests/bad_eco_floorplan.out
	@echo "test: the floorplan check failed on a wrong metal revision and a missing taken spare, as it must"

# The ECO netlist must keep the flat names of synthesis: a new register or net written with its hierarchy and
# bus characters unescaped reads back as a bus wire that the release's netlist does not declare
eco_names = release=$$(grep -c '^ *wire \[' $(1)); patched=$$(grep -c '^ *wire \[' $(2)); \
  if [ "$$patched" -ne "$$release" ]; then \
    echo "eco: FAIL $(2) declares $$patched bus wires, the base release's netlist $$release"; exit 1; \
  fi; echo "eco: names: $(2) declares no bus wire beyond the base release's ($$release)"

check-eco-names: $(ECO_CHIP_DIR)/final.v $(CHIP_DIR)/final.v
	@$(call eco_names,$(CHIP_DIR)/final.v,$(ECO_CHIP_DIR)/final.v)

# The name check must fail on a netlist with one register bit written as a bus bit
test-eco-names: $(ECO_CHIP_DIR)/final.v $(CHIP_DIR)/final.v
	mkdir -p $(ECO_DIR)/tests
	sed 's/^\( *\)wire \\u_core\/u_registers\/status\[7\] ;/\1wire [7:0] \\u_core\/u_registers\/status ;/' \
	  $(ECO_CHIP_DIR)/final.v > $(ECO_DIR)/tests/bus_name.v
	! cmp -s $(ECO_CHIP_DIR)/final.v $(ECO_DIR)/tests/bus_name.v
	! ( $(call eco_names,$(CHIP_DIR)/final.v,$(ECO_DIR)/tests/bus_name.v) ) > $(ECO_DIR)/tests/bus_name.out
	grep -q '^eco: FAIL' $(ECO_DIR)/tests/bus_name.out
	@echo "test: the name check failed on a register bit written as a bus bit, as it must"

# The project's own checks on the ECO build, as on the base release's
eco-checks: eco check-eco-names test-eco-names
	$(MAKE) --no-print-directory clock-report CLOCK_CHIP_DIR=$(ECO_CHIP_DIR) CLOCK_DIR=$(ECO_DIR)/clocks
	CHECK_LEVEL=$(CHIP) CHECK_FLOW=chip CHECK_DEF=$(ECO_CHIP_DIR)/final.def LEF_FILES="$(CHIP_LEFS)" \
	  CHECK_PARTITION_CHAINS=$(DECODER_DIR)/scan_chains.rpt CHECK_PARTITION_METRICS=$(DECODER_DIR)/placed.metrics \
	  $(if $(filter 1,$(ECO_METAL_ONLY)),CHECK_TAKEN_SPARES=$(ECO_CHIP_DIR)/reports/patch.changes) \
	  CHECK_METAL_REVISION=$(ECO_METAL_REVISION) \
	  $(call open_layout,scripts/check_floorplan.tcl,$(ECO_CHIP_DIR)/logs/check_floorplan.log) \
	  > $(ECO_CHIP_DIR)/logs/check_floorplan.out 2>&1; status=$$?; grep '^check:' $(ECO_CHIP_DIR)/logs/check_floorplan.out; \
	  grep -q '^check: $(CHIP): .* 0 missed' $(ECO_CHIP_DIR)/logs/check_floorplan.out && test $$status -eq 0
	$(MAKE) --no-print-directory flat-timing scan-shift CHIP_FINAL_NETLIST=$(ECO_CHIP_DIR)/final.v \
	  DECODER_FINAL_NETLIST=$(DECODER_DIR)/final.v CHIP_FINAL_SPEF=$(ECO_CHIP_DIR)/final_%.spef \
	  DECODER_FINAL_SPEF=$(DECODER_DIR)/final_%.spef CHIP_SCAN_CHAINS=$(ECO_CHIP_DIR)/scan_chains.rpt \
	  SCAN_FLAT_DIR=$(ECO_DIR)/scanflat
	$(MAKE) --no-print-directory four-state FOUR_STATE_ROOT=$(ECO_SRC) SIM_BUILD=$(ECO_DIR)/tests
	$(MAKE) --no-print-directory check-pad-list PAD_DEF=$(ECO_CHIP_DIR)/final.def
	$(MAKE) --no-print-directory bus-report BUS_DEF=$(ECO_CHIP_DIR)/final.def BUS_SPEF=$(ECO_CHIP_DIR)/final_%.spef \
	  BUS_DIR=$(ECO_DIR)/bus
	$(MAKE) --no-print-directory pin-edge-jogs PIN_EDGE_DEF=$(ECO_CHIP_DIR)/final.def

# The sign-off command on the ECO chip, after the base release's partition, by the ECO's own configuration
ECO_SIGNOFF ?= signoff/$(CHIP)_eco.toml

# Metal revision that the ECO's read nets must give
ECO_METAL_REVISION ?= 0x01

eco-signoff: eco
	signoff run $(ECO_SIGNOFF) -j 8 --out $(BUILD)/signoff/$(CHIP)_eco

# The ECO's region of the routed chip with the new cells highlighted, for the README
ECO_PICTURE_AREA ?= 530 1090 1210 1510
ECO_PICTURE_CELLS ?= 'eco2_*' '*status?7?*' '*irq_enable?7?*' '*wdata?7?*'
ECO_PICTURE ?= doc/images/eco2_region.png

eco-picture: $(ECO_CHIP_DIR)/final.odb
	mkdir -p doc/images $(BUILD)/pictures
	PICTURE_DEF=$(ECO_CHIP_DIR)/final.def PICTURE_PNG=$(BUILD)/pictures/eco_region.png \
	  PICTURE_PIXELS=1800 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  LEF_FILES="$(CHIP_LEFS)" $(call open_layout,scripts/picture.tcl,$(ECO_CHIP_DIR)/logs/picture.log) | grep '^picture:'
	python3 scripts/mark_cells.py --def $(ECO_CHIP_DIR)/final.def --lef $(CELL_LEFS) --area $(ECO_PICTURE_AREA) \
	  --patterns $(ECO_PICTURE_CELLS) --image $(BUILD)/pictures/eco_region.png --output $(BUILD)/pictures/eco_marked.png
	convert $(BUILD)/pictures/eco_marked.png -resize 50% -colors 16 -strip \
	  -set comment 'Made by make eco-picture from the ECO chip final DEF' $(ECO_PICTURE)
