# Hand-off views of the final database, included by the Makefile

FINAL_DB ?= $(OUT_DIR)/final.odb
FINAL_GDS ?= $(OUT_DIR)/final.gds
VIEWS_DIR ?= $(OUT_DIR)/views
INTERFACE_DOC ?= doc/interface.rst
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func mbist shift capture
VIEWS_ENV := FINAL_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) LOG_DIR=$(LOG_DIR)
VIEW_SCRIPTS := flow/views_setup.tcl flow/views_corners.tcl flow/settings.tcl
VIEW_REPORTS := $(OUT_DIR)/reports
STA := timeout 3600 sta -no_init -no_splash -exit -threads $(NUM_CORES)

VIEW_GDS := $(VIEWS_DIR)/$(DESIGN_TOP).gds
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN_TOP).v
VIEW_NETLISTS := $(VIEW_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP)_power.v
VIEW_PINOUT := $(VIEWS_DIR)/$(DESIGN_TOP)_pinout.csv
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_CHAINS := $(VIEWS_DIR)/scan_chains.json
VIEW_CHAIN_TABLES := $(VIEWS_DIR)/scan_chains.txt $(VIEWS_DIR)/scan_chains.csv
VIEW_TAP := $(VIEWS_DIR)/tap_instructions.txt
VIEW_READS := $(VIEW_REPORTS)/views_read_abstract.txt $(VIEW_REPORTS)/views_read_netlist.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/views_read_spef_$(corner).txt) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_REPORTS)/views_read_sdc_$(mode).txt)

.PHONY: views views-gds views-lef views-netlist views-pinout views-spef views-sdc views-lib views-chains views-tap views-read

views: views-gds views-lef views-netlist views-pinout views-spef views-sdc views-lib views-chains views-tap views-read
views-gds: $(VIEW_GDS)
views-lef: $(VIEW_LEF)
views-netlist: $(VIEW_NETLISTS)
views-pinout: $(VIEW_PINOUT)
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)
views-lib: $(VIEW_LIBS)
views-chains: $(VIEW_CHAINS) $(VIEW_CHAIN_TABLES)
views-tap: $(VIEW_TAP)
views-read: $(VIEW_READS)

# Layout views
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_LEF): $(FINAL_DB) flow/views_abstract.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(LOG_DIR)/views_lef.log > /dev/null

$(VIEW_NETLISTS) &: $(FINAL_DB) flow/views_netlist.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/views_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_netlist.log > /dev/null

$(VIEW_PINOUT): $(FINAL_DB) $(VIEW_CHAINS) $(VIEW_SDCS) $(INTERFACE_DOC) flow/views_pinout.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(VIEWS_ENV) INTERFACE_DOC=$(INTERFACE_DOC) $(OPENROAD) flow/views_pinout.tcl 2>&1 \
		| tee $(LOG_DIR)/views_pinout.log > /dev/null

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
	OFF_CHAIN=$(OFF_CHAIN) SCAN_DB=$(FINAL_DB) OUT_DIR=$(LOG_DIR)/views_chains $(OPENROAD) flow/scan_chains.tcl 2>&1 \
		| tee $(LOG_DIR)/views_chains.log > /dev/null
	cp $(LOG_DIR)/views_chains/scan_chains.json $@

$(VIEW_CHAIN_TABLES) &: $(FINAL_DB) $(VIEW_CHAINS) $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc \
		$(VIEWS_DIR)/$(DESIGN_TOP)_capture.sdc flow/views_chains.tcl $(VIEW_SCRIPTS)
	$(VIEWS_ENV) $(OPENROAD) flow/views_chains.tcl 2>&1 | tee $(LOG_DIR)/views_chain_tables.log > /dev/null

$(VIEW_TAP): rtl/jtag_tap.sv rtl/mbist.sv flow/views_tap.tcl
	@mkdir -p $(VIEWS_DIR)
	tclsh flow/views_tap.tcl rtl/jtag_tap.sv rtl/mbist.sv $@

# Read-backs, each by the tool that consumes the view
$(VIEW_REPORTS)/views_read_abstract.txt: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_PINOUT) flow/views_read_abstract.tcl flow/settings.tcl
	@mkdir -p $(VIEW_REPORTS) && rm -f $@
	LEF=$(VIEW_LEF) LIBS="$(VIEW_LIBS)" PINOUT=$(VIEW_PINOUT) $(OPENROAD) flow/views_read_abstract.tcl 2>&1 \
		| tee $(LOG_DIR)/views_read_abstract.log > /dev/null
	grep '^views_read' $(LOG_DIR)/views_read_abstract.log > $@

$(VIEW_REPORTS)/views_read_netlist.txt: $(VIEW_NETLISTS) flow/views_read_netlist.tcl flow/settings.tcl
	@mkdir -p $(VIEW_REPORTS) && rm -f $@
	NETLIST=$(VIEW_NETLIST) INSTANCE_COUNT=$(LOG_DIR)/views_$(DESIGN_TOP)_instances.txt \
		timeout 3600 yosys -c flow/views_read_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_read_netlist.log > /dev/null
	grep '^views_read' $(LOG_DIR)/views_read_netlist.log > $@

$(VIEW_REPORTS)/views_read_spef_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEW_NETLISTS) flow/views_read_spef.tcl \
		flow/views_corners.tcl flow/settings.tcl
	@mkdir -p $(VIEW_REPORTS) && rm -f $@
	CORNER=$* SPEF=$< NETLIST=$(VIEW_NETLIST) $(STA) flow/views_read_spef.tcl 2>&1 \
		| tee $(LOG_DIR)/views_read_spef_$*.log > /dev/null
	grep '^views_read' $(LOG_DIR)/views_read_spef_$*.log > $@

$(VIEW_REPORTS)/views_read_sdc_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc $(VIEW_NETLISTS) flow/views_read_sdc.tcl \
		flow/views_corners.tcl flow/settings.tcl
	@mkdir -p $(VIEW_REPORTS) && rm -f $@
	SDC=$< NETLIST=$(VIEW_NETLIST) $(STA) flow/views_read_sdc.tcl 2>&1 | tee $(LOG_DIR)/views_read_sdc_$*.log > /dev/null
	grep '^views_read' $(LOG_DIR)/views_read_sdc_$*.log > $@
