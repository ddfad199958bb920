# Core power by unit and kind, and unit activity in the workload run

POWER_DIR ?= build/signoff/hdbtrx/power
LAYOUT_DB ?= build/signoff/hdbtrx/layout/final.odb
POWER_OUT ?= build/power
POWER_SOURCE ?= .
NUM_CORES ?= 4

.PHONY: power-units power-activity

# The sign-off report.json one level above POWER_DIR holds the totals to match
power-units:
	@mkdir -p $(POWER_OUT)
	POWER_TABLE=$(POWER_DIR)/instances.tsv DATABASE=$(LAYOUT_DB) REPORT=$(POWER_OUT)/units.txt \
		timeout 1800 openroad -exit -no_init -threads $(NUM_CORES) flow/power_units.tcl

# The monitor names registers of the RTL before gating (commit da55976), so
# POWER_SOURCE is an export of that commit
power-activity:
	timeout 3600 tests/power/run.sh $(POWER_OUT)/activity $(POWER_SOURCE)
