# Core power by unit and kind, workload activity, and the saving of the clock gates

POWER_DIR ?= build/signoff/hdbtrx/power
LAYOUT_DB ?= build/signoff/hdbtrx/layout/final.odb
POWER_OUT ?= build/power
POWER_SOURCE ?= .
NUM_CORES ?= 4

.PHONY: power-units power-activity port-figures gate-shares gate-report

# The sign-off report.json one level above POWER_DIR holds the totals to match
power-units:
	@mkdir -p $(POWER_OUT)
	POWER_TABLE=$(POWER_DIR)/instances.tsv DATABASE=$(LAYOUT_DB) REPORT=$(POWER_OUT)/units.txt \
		timeout 1800 openroad -exit -no_init -threads $(NUM_CORES) flow/power_units.tcl

# Shares over the whole workload run and over the [power] window
power-activity:
	timeout 3600 tests/power/run.sh $(POWER_OUT)/activity $(POWER_SOURCE)

# Gate enables in the workload run
gate-shares:
	timeout 3600 tests/power/run.sh --gates $(POWER_OUT)/gates $(POWER_SOURCE)

# Registers below each gate of the latest placed or clock-tree database
GATE_SHARES ?= $(POWER_OUT)/gates/gate_shares.txt
GATE_DATABASE ?= $(if $(wildcard $(OUT_DIR)/cts.odb),$(OUT_DIR)/cts.odb,$(OUT_DIR)/detail_place.odb)

gate-report:
	@mkdir -p $(POWER_OUT)
	DATABASE=$(GATE_DATABASE) SHARES=$(GATE_SHARES) REPORT=$(POWER_OUT)/gate_report.txt \
		timeout 1800 openroad -exit -no_init -threads $(NUM_CORES) flow/gate_report.tcl

# Worst slack of each port group in sign-off's timing tables
port-figures:
	@mkdir -p $(POWER_OUT)
	python3 flow/port_figures.py build/signoff/hdbtrx/timing | tee $(POWER_OUT)/port_figures.txt
