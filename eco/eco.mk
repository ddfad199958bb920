# Release 1.1: spare cells, decoupling cells and metal-programmable revision
# ties, added by ECO on the final database of release 1.0. Release 1.2: a
# metal-only change on that of release 1.1.

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
BENCH_FILES := $(wildcard tb/*.sv)
ECO_SIGNOFF_CONFIG := signoff/hdbtrx_eco.toml
BASE_DIGEST := eco/release-1.0.sha256

# The sub-makes below that work on the ECO's folder leave these rules out
ifndef ECO_LAYOUT

.PHONY: eco eco-base eco-source eco-synth eco-views eco-checks revision-check revision-check-bad \
	metal metal-base metal-source metal-synth metal-views metal-checks metal-revision-check \
	metal-revision-check-bad metal-off-chain-bad

eco: $(ECO_DIR)/final.odb

# Release 1.0 rebuilt from this checkout must equal the layout that was
# released: its DEF holds every cell, place and wire. The digest is that of
# the DEF that the whole runs signoff-10 and signoff-11 built.
eco-base: $(OUT_DIR)/final.def
	sha256sum -c $(BASE_DIGEST)

# Patched RTL in a copy, with a design file that points at it
# with the bench, whose expected revision a patch may change
POINT_DESIGN := python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	json.dump(design, open(sys.argv[3], "w"), indent=2)'

eco-source: $(ECO_DESIGN_JSON)

$(ECO_DESIGN_JSON): eco/revision.patch $(DESIGN_JSON) $(DESIGN_FILES) $(BENCH_FILES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(DESIGN_JSON) $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) < eco/revision.patch
	$(POINT_DESIGN) $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

# Synthesis of the patched RTL, for the equivalence check
eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) OUT_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_DESIGN_JSON) synth

# The ECO on release 1.0's database
INPUTS_eco := $(OUT_DIR)/final.odb $(BASE_DIGEST) eco/eco.tcl eco/settings.tcl $(STAGE_SCRIPTS) constraints/flow.sdc

$(ECO_DIR)/eco.hash: FORCE
	@mkdir -p $(ECO_DIR)/logs
	@sha256sum $(INPUTS_eco) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/eco.hash: $(OUT_DIR)/final.odb

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.hash
	$(MAKE) eco-base
	BASE_DB=$(OUT_DIR)/final.odb OUT_DIR=$(ECO_DIR) NUM_CORES=$(ROUTE_CORES) \
		timeout 7200 openroad -exit -no_init -threads $(ROUTE_CORES) eco/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log > /dev/null

# GDS, clock reports and views of the ECO's database, by the release 1.0
# rules in a make of their own whose output folder is the ECO's.
# ECO_LAYOUT tells it that the database is made, so that it does not look
# for the stages before it.
ECO_MAKE = XCHECK_FILES="$(ECO_FILES)" MBIST_FILES="$(ECO_FILES)" $(MAKE) OUT_DIR=$(ECO_DIR) \
	DESIGN_JSON=$(ECO_DESIGN_JSON) GATE_SCAN_DIR=$(ECO_DIR)/gate_scan GATE_MBIST_DIR=$(ECO_DIR)/gate_mbist \
	TOP_LAYER_DIR=$(ECO_DIR)/top_layer ECO_LAYOUT=1

# The floorplan check sizes the core from release 1.0's synthesis, as the
# floorplan was, so the ECO's folder gets that area report.
eco-views: $(ECO_DIR)/final.odb eco-synth $(ECO_DIR)/reports/decap.txt $(ECO_DIR)/reports/rerouted_nets.txt
	cp $(OUT_DIR)/reports/synth_area.txt $(ECO_DIR)/reports/synth_area.txt
	$(ECO_MAKE) gds clock-report views

# Decoupling added, against the core's charge per link cycle at release 1.0's
# workload power in signoff-11 (63.53 mW, of which 33.48 mW in the pads)
CORE_POWER_MW := 30.05

$(ECO_DIR)/reports/decap.txt: $(ECO_DIR)/final.odb eco/decap_data.py
	python3 eco/decap_data.py $(ECO_DIR)/decap --def $(ECO_DIR)/final.def --power-mw $(CORE_POWER_MW) > $@.new
	mv $@.new $@

# Nets that the ECO's routing changed, and which of them reach the PHY pads
# and capture registers
$(ECO_DIR)/reports/rerouted_nets.txt: $(ECO_DIR)/final.odb eco/rerouted_nets.py
	python3 eco/rerouted_nets.py $(OUT_DIR)/final.def $(ECO_DIR)/final.def \
		'u_pad_phy_rx|u_pad_phy_bc|rx_data_reg|rx_dv_reg' > $@.new
	mv $@.new $@

# The project's own checks on the layout of release 1.1
eco-checks: eco-views
	status=0; \
	$(ECO_MAKE) signoff-checks || status=1; \
	$(MAKE) revision-check || status=1; \
	exit $$status

# Revision codes read at the pins of the final netlist, as in release 1.0.
# The bad run expects the version of the metal-only trial and must fail.
revision-check: $(ECO_DIR)/final.odb
	tests/revision/run.sh $(ECO_DIR)/revision $(ECO_DIR)/final.v 1DB80001 DB01 2>&1 | tee $(ECO_DIR)/logs/revision.log

revision-check-bad: $(ECO_DIR)/final.odb
	if tests/revision/run.sh $(ECO_DIR)/revision_bad $(ECO_DIR)/final.v 2DB80001 DB01 \
		> $(ECO_DIR)/logs/revision_bad.log 2>&1; then echo "revision check passed a wrong version"; exit 1; fi
	grep 'FAIL IDCODE after trst_n differs in bits 29 28' $(ECO_DIR)/logs/revision_bad.log

# Release 1.2: metal-only change on release 1.1's final database, with the
# RTL of release 1.1 patched again
METAL_DIR := build/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_DESIGN_JSON := $(METAL_DIR)/design.json
METAL_SIGNOFF_CONFIG := signoff/hdbtrx_metal.toml
ECO_DIGEST := eco/release-1.1.sha256
CLOCK_LEAF := clknet_leaf_472_core_phy_bc_clk_regs

metal: $(METAL_DIR)/final.odb

# Release 1.1 rebuilt from this checkout must equal the layout that was
# released, the DEF of the whole runs signoff-13 and signoff-14
metal-base: $(ECO_DIR)/final.odb
	sha256sum -c $(ECO_DIGEST)

metal-source: $(METAL_DESIGN_JSON)

$(METAL_DESIGN_JSON): eco/revision.patch eco/release-1.2.patch $(DESIGN_JSON) $(DESIGN_FILES) $(BENCH_FILES)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(DESIGN_JSON) $(METAL_SOURCE)
	patch -p1 -d $(METAL_SOURCE) < eco/revision.patch
	patch -p1 -d $(METAL_SOURCE) < eco/release-1.2.patch
	$(POINT_DESIGN) $(METAL_SOURCE)/design.json $(METAL_SOURCE) $@

METAL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN_JSON)"))["files"]))')

metal-synth: $(METAL_DESIGN_JSON)
	$(MAKE) OUT_DIR=$(METAL_DIR)/synth DESIGN_JSON=$(METAL_DESIGN_JSON) synth

INPUTS_metal := $(ECO_DIR)/final.odb $(ECO_DIGEST) eco/metal_change.tcl eco/release_1.2.tcl eco/settings.tcl \
	$(STAGE_SCRIPTS)

$(METAL_DIR)/metal.hash: FORCE
	@mkdir -p $(METAL_DIR)/logs
	@sha256sum $(INPUTS_metal) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/metal.hash: $(ECO_DIR)/final.odb

$(METAL_DIR)/final.odb: $(METAL_DIR)/metal.hash
	$(MAKE) metal-base
	BASE_DB=$(ECO_DIR)/final.odb OUT_DIR=$(METAL_DIR) METAL_CHANGES=eco/release_1.2.tcl NUM_CORES=$(ROUTE_CORES) \
		timeout 3600 openroad -exit -no_init -threads $(ROUTE_CORES) eco/metal_change.tcl 2>&1 \
		| tee $(METAL_DIR)/logs/metal_change.log > /dev/null

# The two flops of the fix are off the scan chains, which the floorplan and
# scan check and the chain definitions list
METAL_MAKE = XCHECK_FILES="$(METAL_FILES)" MBIST_FILES="$(METAL_FILES)" $(MAKE) OUT_DIR=$(METAL_DIR) \
	DESIGN_JSON=$(METAL_DESIGN_JSON) GATE_SCAN_DIR=$(METAL_DIR)/gate_scan GATE_MBIST_DIR=$(METAL_DIR)/gate_mbist \
	TOP_LAYER_DIR=$(METAL_DIR)/top_layer OFF_CHAIN=eco/off_chain_1.2.tcl ECO_LAYOUT=1

metal-views: $(METAL_DIR)/final.odb metal-synth $(METAL_DIR)/reports/rerouted_nets.txt
	cp $(OUT_DIR)/reports/synth_area.txt $(METAL_DIR)/reports/synth_area.txt
	$(METAL_MAKE) gds clock-report views
	$(MAKE) $(METAL_DIR)/reports/clock_leaf.rpt

$(METAL_DIR)/reports/rerouted_nets.txt: $(METAL_DIR)/final.odb eco/rerouted_nets.py
	python3 eco/rerouted_nets.py $(ECO_DIR)/final.def $(METAL_DIR)/final.def \
		'u_pad_phy_rx|u_pad_phy_bc|rx_data_reg|rx_dv_reg|window_c1\\\[58\\\]' > $@.new
	mv $@.new $@

# Arrival at the sinks of the leaf that clocks the new flops, before and
# after, on the parasitics that the clock reports extracted
$(METAL_DIR)/reports/clock_leaf.rpt: $(METAL_DIR)/final.odb eco/clock_leaf.tcl
	$(ECO_MAKE) clock-report
	$(METAL_MAKE) clock-report
	rm -f $@.new
	for corner in slow fast; do \
		for release in 1.1:$(ECO_DIR) 1.2:$(METAL_DIR); do \
			RELEASE=$${release%%:*} CORNER=$$corner DATABASE=$${release#*:}/final.odb \
			SPEF=$${release#*:}/final_func_$$corner.spef CLOCK_LEAF=$(CLOCK_LEAF) \
			$(OPENROAD) eco/clock_leaf.tcl 2>&1 | grep '^clock_leaf' >> $@.new; \
		done; \
	done
	mv $@.new $@

# The project's own checks on the layout of release 1.2
metal-checks: metal-views
	status=0; \
	$(METAL_MAKE) signoff-checks || status=1; \
	$(MAKE) metal-revision-check metal-revision-check-bad metal-off-chain-bad || status=1; \
	exit $$status

metal-revision-check: $(METAL_DIR)/final.odb
	tests/revision/run.sh $(METAL_DIR)/revision $(METAL_DIR)/final.v 2DB80001 DB02 2>&1 | tee $(METAL_DIR)/logs/revision.log

# Release 1.1's codes on the netlist of release 1.2 must fail
metal-revision-check-bad: $(METAL_DIR)/final.odb
	if tests/revision/run.sh $(METAL_DIR)/revision_bad $(METAL_DIR)/final.v 1DB80001 DB01 \
		> $(METAL_DIR)/logs/revision_bad.log 2>&1; then echo "revision check passed release 1.1's codes"; exit 1; fi
	grep 'FAIL IDCODE after trst_n differs in bits 29 28' $(METAL_DIR)/logs/revision_bad.log

# Without the list of off-chain flops, the floorplan and scan check must fail on them
metal-off-chain-bad: $(METAL_DIR)/final.odb
	if FINAL_LAYOUT=1 PLACED_DB=$(METAL_DIR)/final.odb SETTINGS=flow/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl > $(METAL_DIR)/logs/check_floorplan_off_chain_bad.log 2>&1; then \
		echo "check_floorplan passed the off-chain flops unlisted"; exit 1; fi
	grep '^FAIL full scan .*1 plain flops off tck' $(METAL_DIR)/logs/check_floorplan_off_chain_bad.log

endif
