# Scan insertion, chain definitions and the scan shift simulation

INPUTS_floorplan += flow/scan_common.tcl flow/scan_swap.tcl
INPUTS_place += flow/scan_common.tcl flow/scan_observe.tcl flow/scan_stitch.tcl flow/scan_order.py

.PHONY: scan-chains scan-sim

# The placed database by default, the final one once it exists
SCAN_DB ?= $(OUT_DIR)/detail_place.odb
SCAN_NETLIST ?= $(OUT_DIR)/detail_place.v

$(OUT_DIR)/detail_place.v: $(OUT_DIR)/detail_place.odb

scan-chains: $(OUT_DIR)/scan_chains.json

$(OUT_DIR)/scan_chains.json: $(SCAN_DB) flow/scan_chains.tcl flow/scan_common.tcl
	OFF_CHAIN=$(OFF_CHAIN) SCAN_DB=$(SCAN_DB) $(OPENROAD) flow/scan_chains.tcl 2>&1 | tee $(LOG_DIR)/scan_chains.log

scan-sim: $(OUT_DIR)/scan_chains.json $(SCAN_NETLIST)
	timeout 1800 python3 flow/scan_sim.py $(SCAN_NETLIST) $(OUT_DIR)/scan_chains.json $(OUT_DIR)/scan_sim \
		2>&1 | tee $(LOG_DIR)/scan_sim.log
