# Scan shift and capture simulation of the final netlist

FINAL_NETLIST ?= $(OUT_DIR)/final.v
SCAN_CHAINS ?= $(VIEW_CHAINS)
SDF_DIR ?= $(OUT_DIR)
GATE_SCAN_DIR ?= build/gate_scan
CAPTURE_PATTERNS ?= 8

.PHONY: sdf scan-gate scan-gate-bad

OWN_CHECKS += scan-gate

# Delays of the final layout, one corner a session
SDF_CORNER_slow := slow_1p08V_125C
SDF_CORNER_fast := fast_1p32V_m40C

sdf: $(SDF_DIR)/final_slow.sdf $(SDF_DIR)/final_fast.sdf

$(SDF_DIR)/final_%.sdf: $(FINAL_DB) flow/sdf.tcl flow/views_setup.tcl flow/settings.tcl constraints/hdbtrx.sdc
	@mkdir -p $(GATE_SCAN_DIR)
	FINAL_DB=$(FINAL_DB) CORNER=$(SDF_CORNER_$*) SDF_FILE=$@ NUM_CORES=1 \
		timeout 1800 openroad -exit -no_init -threads 1 flow/sdf.tcl 2>&1 | tee $(GATE_SCAN_DIR)/sdf_$*.log > /dev/null
	test -s $@

# Simulations
#
# Each run loads every chain with a flush and a walking one, then runs the
# random capture patterns. The slow corner takes the SDF maximum, the fast
# corner the minimum. An SDF run takes about 20 minutes, most of it in Icarus
# reading the SDF and in 9 cycles a second of simulation, so the three runs
# are started together and the capture set is kept to 8 patterns.
GATE_SCAN_SOURCES := tests/scan/gate_scan.py tests/gate_netlist.py tests/scan/scan_gate_tb.sv flow/scan_sim.py
GATE_SCAN_RUN := timeout 3000 python3 tests/scan/gate_scan.py run --netlist $(FINAL_NETLIST) \
	--chains $(SCAN_CHAINS) --shift --patterns $(CAPTURE_PATTERNS)
SDF_DELAYS_slow := max
SDF_DELAYS_fast := min

$(GATE_SCAN_DIR)/zero/pass: $(FINAL_NETLIST) $(SCAN_CHAINS) $(GATE_SCAN_SOURCES)
	@mkdir -p $(dir $@)
	$(GATE_SCAN_RUN) --folder $(dir $@) 2>&1 | tee $(GATE_SCAN_DIR)/zero.log
	touch $@

# The clock to scan-out delay must reach 1 ns, which no zero-delay model gives
$(GATE_SCAN_DIR)/%/pass: $(SDF_DIR)/final_%.sdf $(FINAL_NETLIST) $(SCAN_CHAINS) $(GATE_SCAN_SOURCES)
	@mkdir -p $(dir $@)
	$(GATE_SCAN_RUN) --folder $(dir $@) --sdf $< --delays $(SDF_DELAYS_$*) --least-delay 1.0 2>&1 \
		| tee $(GATE_SCAN_DIR)/$*.log
	touch $@

scan-gate:
	$(MAKE) -j3 $(GATE_SCAN_DIR)/zero/pass $(GATE_SCAN_DIR)/slow/pass $(GATE_SCAN_DIR)/fast/pass
	python3 tests/scan/gate_scan.py compare --chains $(SCAN_CHAINS) --patterns $(CAPTURE_PATTERNS) \
		$(GATE_SCAN_DIR)/zero/strobes.txt $(GATE_SCAN_DIR)/slow/strobes.txt $(GATE_SCAN_DIR)/fast/strobes.txt \
		2>&1 | tee $(GATE_SCAN_DIR)/compare.log

# The checks must fail on bad input: chain 3 defined one flop too long, the
# delay check on a run without SDF, the kit's models with an empty SDF, whose
# flops behind deeper clock branches lose bits, and a capture log with one
# bit flipped.
GATE_SCAN_BAD := $(GATE_SCAN_DIR)/bad
GATE_SCAN_SHIFT := timeout 1800 python3 tests/scan/gate_scan.py run --netlist $(FINAL_NETLIST) --shift

scan-gate-bad: $(GATE_SCAN_DIR)/zero/pass
	@mkdir -p $(GATE_SCAN_BAD)
	python3 -c 'import json, sys; chains = json.load(open(sys.argv[1])); chains["chains"][3]["length"] += 1; \
		json.dump(chains, open(sys.argv[2], "w"))' $(SCAN_CHAINS) $(GATE_SCAN_BAD)/long_chain.json
	if $(GATE_SCAN_SHIFT) --chains $(GATE_SCAN_BAD)/long_chain.json --folder $(GATE_SCAN_BAD)/long_chain \
		> $(GATE_SCAN_BAD)/long_chain.log 2>&1; then echo "scan-gate passed a chain one flop too long"; exit 1; fi
	grep -m3 '^MISMATCH chain3' $(GATE_SCAN_BAD)/long_chain.log
	if $(GATE_SCAN_SHIFT) --chains $(SCAN_CHAINS) --least-delay 1.0 --folder $(GATE_SCAN_BAD)/no_delay \
		> $(GATE_SCAN_BAD)/no_delay.log 2>&1; then echo "scan-gate passed a run without delays"; exit 1; fi
	grep 'did not take effect' $(GATE_SCAN_BAD)/no_delay.log
	echo '(DELAYFILE (SDFVERSION "3.0") (DESIGN "$(DESIGN_TOP)") (TIMESCALE 1ns))' > $(GATE_SCAN_BAD)/empty.sdf
	if $(GATE_SCAN_SHIFT) --chains $(SCAN_CHAINS) --sdf $(GATE_SCAN_BAD)/empty.sdf --folder $(GATE_SCAN_BAD)/kit_zero \
		> $(GATE_SCAN_BAD)/kit_zero.log 2>&1; then echo "scan-gate passed the kit models without delays"; exit 1; fi
	grep -m3 '^MISMATCH' $(GATE_SCAN_BAD)/kit_zero.log
	awk 'NR == 1000 { $$3 = ($$3 ~ /^0/ ? "1" : "0") substr($$3, 2) } { print }' $(GATE_SCAN_DIR)/zero/strobes.txt \
		> $(GATE_SCAN_BAD)/flipped.txt
	if python3 tests/scan/gate_scan.py compare --chains $(SCAN_CHAINS) --patterns $(CAPTURE_PATTERNS) \
		$(GATE_SCAN_DIR)/zero/strobes.txt $(GATE_SCAN_BAD)/flipped.txt > $(GATE_SCAN_BAD)/flipped.log 2>&1; then \
		echo "scan-gate compare passed a flipped bit"; exit 1; fi
	grep 'differ' $(GATE_SCAN_BAD)/flipped.log

# Stuck clock gate enables
#
# Targeted patterns set each enable to 0 and to 1 at a capture edge of its
# clock, and random ones follow. Every enable stuck at 0 and at 1 is then
# forced in a Verilator run of the final netlist, whose strobes must differ
# from the good run's unless the fault is listed with its reason. The good
# run's first patterns are repeated in Icarus and must give the same strobes.
ENABLE_FAULT_DIR ?= build/enable_faults
ENABLE_MISSES := tests/scan/enable_misses.txt
ENABLE_FAULT_SOURCES := tests/scan/enable_faults.py tests/scan/enable_faults_tb.sv tests/gate_netlist.py flow/scan_sim.py
ENABLE_FAULT_BAD_GATE := u_core.u_chroma_resampler.u_chroma_pack_gate.u_cell

.PHONY: enable-faults enable-faults-bad

OWN_CHECKS += enable-faults enable-faults-bad

$(ENABLE_FAULT_DIR)/patterns.hex: $(FINAL_NETLIST) $(SCAN_CHAINS) $(ENABLE_FAULT_SOURCES)
	@mkdir -p $(dir $@)
	python3 tests/scan/enable_faults.py patterns --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--output $@ --folder $(ENABLE_FAULT_DIR)/cones 2>&1 | tee $(ENABLE_FAULT_DIR)/patterns.log

$(ENABLE_FAULT_DIR)/pass: $(ENABLE_FAULT_DIR)/patterns.hex $(ENABLE_MISSES)
	rm -f $@
	timeout 3600 python3 tests/scan/enable_faults.py run --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--patterns $< --folder $(ENABLE_FAULT_DIR)/run --misses $(ENABLE_MISSES) --jobs $(NUM_CORES) 2>&1 \
		| tee $(ENABLE_FAULT_DIR)/run.log
	touch $@

enable-faults: $(ENABLE_FAULT_DIR)/pass

# A tester must reject a chip whose resampler pack gate enable is tied low at
# its driver, simulated from a copy of the netlist
enable-faults-bad: $(ENABLE_FAULT_DIR)/pass
	if timeout 1800 python3 tests/scan/enable_faults.py test --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--patterns $(ENABLE_FAULT_DIR)/patterns.hex --good $(ENABLE_FAULT_DIR)/run --folder $(ENABLE_FAULT_DIR)/bad \
		--gate $(ENABLE_FAULT_BAD_GATE) --stuck 0 --jobs $(NUM_CORES) > $(ENABLE_FAULT_DIR)/bad.log 2>&1; then \
		echo "the scan test passed a stuck enable"; exit 1; fi
	grep 'capture differs' $(ENABLE_FAULT_DIR)/bad.log
	grep -E 'bits differ from the good netlist, [1-9][0-9]* of them unloads of scan_observe_' $(ENABLE_FAULT_DIR)/bad.log
