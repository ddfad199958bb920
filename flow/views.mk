# Hand-off views of the final database, included by the Makefile

FINAL_DB ?= $(OUT_DIR)/final.odb
VIEWS_DIR ?= $(OUT_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func mbist shift capture
VIEWS_ENV := FINAL_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) LOG_DIR=$(LOG_DIR)
VIEW_SCRIPTS := flow/views_setup.tcl flow/settings.tcl

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEW_NETLISTS := $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_power.v
VIEW_PINOUT := $(VIEWS_DIR)/$(DESIGN_TOP)_pinout.csv
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_CHAINS := $(VIEWS_DIR)/scan_chains.json
VIEW_TAP := $(VIEWS_DIR)/tap_instructions.txt

.PHONY: views views-lef views-netlist views-pinout views-spef views-sdc views-lib views-chains views-tap

views: views-lef views-netlist views-pinout views-spef views-sdc views-lib views-chains views-tap
views-lef: $(VIEW_LEF)
views-netlist: $(VIEW_NETLISTS)
views-pinout: $(VIEW_PINOUT)
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)
views-lib: $(VIEW_LIBS)
views-chains: $(VIEW_CHAINS)
views-tap: $(VIEW_TAP)

# Layout views
$(VIEW_LEF): $(FINAL_DB) flow/views_abstract.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(LOG_DIR)/views_lef.log > /dev/null

$(VIEW_NETLISTS) &: $(FINAL_DB) flow/views_netlist.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/views_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_netlist.log > /dev/null

$(VIEW_PINOUT): $(FINAL_DB) flow/views_pinout.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/views_pinout.tcl 2>&1 | tee $(LOG_DIR)/views_pinout.log > /dev/null

# Parasitics, one corner a session
$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DB) flow/views_spef.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) CORNER=$* $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(LOG_DIR)/views_spef_$*.log > /dev/null

# Constraints of each mode, read with every corner and its parasitics loaded
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEW_SPEFS) flow/views_sdc.tcl $(VIEW_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) MODE=$* CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/views_sdc.tcl 2>&1 \
		| tee $(LOG_DIR)/views_sdc_$*.log > /dev/null

# Timing models in the functional mode. With several corners loaded the model
# takes the slow clock-to-output at every corner, so each gets its own session.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc \
		flow/views_liberty.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) CORNER=$* CORNERS=$* $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(LOG_DIR)/views_lib_$*.log > /dev/null

# Chains traced on the final database, in a folder of their own because the
# trace also writes a reports folder beside its output
$(VIEW_CHAINS): $(FINAL_DB) flow/scan_chains.tcl flow/scan_common.tcl
	@mkdir -p $(LOG_DIR)/views_chains $(VIEWS_DIR)
	SCAN_DB=$(FINAL_DB) OUT_DIR=$(LOG_DIR)/views_chains $(OPENROAD) flow/scan_chains.tcl 2>&1 \
		| tee $(LOG_DIR)/views_chains.log > /dev/null
	cp $(LOG_DIR)/views_chains/scan_chains.json $@

$(VIEW_TAP): rtl/jtag_tap.sv flow/views_tap.tcl
	@mkdir -p $(VIEWS_DIR)
	tclsh flow/views_tap.tcl rtl/jtag_tap.sv $@
