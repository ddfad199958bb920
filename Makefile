# hdbtrx build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OUT_DIR ?= build/hdbtrx
LOG_DIR := $(OUT_DIR)/logs
NUM_CORES ?= 4
SIGNOFF_CONFIG ?= signoff/hdbtrx.toml
OFF_CHAIN ?=
MODE_SDCS := constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/capture.sdc
SDC_FILES := constraints/hdbtrx.sdc constraints/flow.sdc $(MODE_SDCS)

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
AREA_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

export OUT_DIR DESIGN_TOP DESIGN_FILES NUM_CORES
OPENROAD := timeout 3600 openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan macros pdn place detail_place flow image image-final \
	ci ci-function ci-release-function ci-flow xcheck signoff-checks check-placed check-floorplan check-floorplan-bad early clean-flow FORCE

# Stages
#
# Each stage depends on a stamp that holds the hash of its inputs, and the
# stamp is rewritten only when that hash changes, so a stage reruns when an
# input changes in content and not when it is merely touched.
synth: $(OUT_DIR)/synth.v
floorplan: $(OUT_DIR)/floorplan.odb
macros: $(OUT_DIR)/macros.odb
pdn: $(OUT_DIR)/pdn.odb
place: $(OUT_DIR)/place.odb
detail_place: $(OUT_DIR)/detail_place.odb
flow: detail_place image

STAGE_SCRIPTS := flow/settings.tcl flow/setup.tcl
INPUTS_synth := $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/synth_area.py flow/settings.tcl
INPUTS_floorplan := $(OUT_DIR)/synth.v flow/floorplan.tcl $(STAGE_SCRIPTS)
INPUTS_macros := $(OUT_DIR)/floorplan.odb flow/macros.tcl $(STAGE_SCRIPTS)
INPUTS_pdn := $(OUT_DIR)/macros.odb flow/pdn.tcl $(STAGE_SCRIPTS)
INPUTS_place := $(OUT_DIR)/pdn.odb flow/place.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
INPUTS_detail_place := $(OUT_DIR)/place.odb flow/detail_place.tcl $(STAGE_SCRIPTS)

$(OUT_DIR)/%.hash: FORCE
	@mkdir -p $(LOG_DIR)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT_DIR)/floorplan.hash: $(OUT_DIR)/synth.v
$(OUT_DIR)/macros.hash: $(OUT_DIR)/floorplan.odb
$(OUT_DIR)/pdn.hash: $(OUT_DIR)/macros.odb
$(OUT_DIR)/place.hash: $(OUT_DIR)/pdn.odb
$(OUT_DIR)/detail_place.hash: $(OUT_DIR)/place.odb

$(OUT_DIR)/synth.v: $(OUT_DIR)/synth.hash
	timeout 3600 yosys -c flow/synth.tcl 2>&1 | tee $(LOG_DIR)/synth.log > /dev/null
	python3 flow/synth_area.py $(OUT_DIR)/reports/synth_stat.json $(OUT_DIR)/reports/synth_area.txt $(AREA_LIBS)

$(OUT_DIR)/%.odb: $(OUT_DIR)/%.hash
	$(OPENROAD) flow/$*.tcl 2>&1 | tee $(LOG_DIR)/$*.log > /dev/null

# Picture of the placed chip
image: $(OUT_DIR)/hdbtrx_placed.png

$(OUT_DIR)/hdbtrx_placed.png: $(OUT_DIR)/detail_place.odb flow/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 \
		| tee $(LOG_DIR)/image.log > /dev/null

# Picture of the routed chip
image-final: $(OUT_DIR)/hdbtrx_routed.png

$(OUT_DIR)/hdbtrx_routed.png: $(OUT_DIR)/final.odb flow/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 \
		| tee $(LOG_DIR)/image_final.log > /dev/null

# Checks that CI runs on the placed design
PLACED_DB := $(OUT_DIR)/detail_place.odb

check-placed: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) FLOW_SDC=constraints/flow.sdc MODE_SDCS="$(MODE_SDCS)" $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(LOG_DIR)/check_placed.log

check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) SETTINGS=flow/settings.tcl $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The floorplan check must fail on settings that break the targets: a
# Metal6 signal layer, a 60 um FIFO channel and the FIFO pins facing down.
check-floorplan-bad: $(PLACED_DB)
	sed -e 's/^set max_routing_layer .*/set max_routing_layer TopMetal1/' \
		-e 's/^set pin_channel .*/set pin_channel 60.0/' \
		-e 's/^set fifo_orient .*/set fifo_orient R0/' flow/settings.tcl > $(OUT_DIR)/bad_settings.tcl
	if PLACED_DB=$(PLACED_DB) SETTINGS=$(OUT_DIR)/bad_settings.tcl $(OPENROAD) flow/check_floorplan.tcl \
		> $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed on $(OUT_DIR)/bad_settings.tcl"; exit 1; fi
	grep -c '^FAIL' $(LOG_DIR)/check_floorplan_bad.log
	grep '^FAIL' $(LOG_DIR)/check_floorplan_bad.log

early: $(PLACED_DB)
	timeout 1800 signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_DB)

ci-flow: detail_place check-placed check-floorplan check-floorplan-bad early

# Four-state check that no control output is unknown after reset
xcheck:
	tests/xprop/run.sh

# Landing check: the bench, its coverage and mutants on the RTL, then the
# flow through placement
ci-function:
	timeout 3600 signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

ci: ci-function mbist-rtl ci-flow

clean-flow:
	rm -rf $(OUT_DIR)

# Scan insertion, the stages after placement, the hand-off views and the
# tests on the final netlist. Each fragment adds its checks to OWN_CHECKS.
OWN_CHECKS :=
include flow/scan.mk
include flow/backend.mk
include flow/views.mk
include flow/gate_scan.mk
include flow/gate_mbist.mk
include flow/top_layer.mk
include flow/revision.mk
include flow/power.mk

# The project's own checks on the final layout, run by make signoff after the sign-off command
signoff-checks: xcheck $(OWN_CHECKS)
	$(MAKE) scan-sim SCAN_DB=$(OUT_DIR)/final.odb SCAN_NETLIST=$(OUT_DIR)/final.v
	FINAL_LAYOUT=1 OFF_CHAIN=$(OFF_CHAIN) PLACED_DB=$(OUT_DIR)/final.odb SETTINGS=flow/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 \
		| tee $(LOG_DIR)/check_floorplan_final.log
