# MBIST simulation of the RTL and the final netlist

FINAL_NETLIST ?= $(OUT_DIR)/final.v
FINAL_SDF_SLOW ?= $(SDF_DIR)/final_slow.sdf
FINAL_SDF_FAST ?= $(SDF_DIR)/final_fast.sdf
GATE_MBIST_DIR ?= build/gate_mbist
MBIST_SOURCES := tests/mbist/run.sh tests/mbist/mbist_tb.sv tests/mbist/fault_sites.py \
	tests/mbist/prepare_netlist.py tests/gate_netlist.py flow/scan_sim.py

.PHONY: mbist-rtl mbist-rtl-bad mbist-netlist-slow mbist-netlist-fast mbist-netlist-bad mbist-bad-status mbist-bad-sdf
.PHONY: xcheck-netlist xcheck-netlist-bad

OWN_CHECKS += mbist-rtl mbist-netlist-slow mbist-netlist-fast xcheck-netlist

# Macro numbers as in MBIST_STATUS: 0 to 3 line buffers, 4 to 6 FIFO slices
MBIST_RTL_RUNS := pass:none:-1 chroma1_stuck:stuck:1 luma_last:last:3 fifo0_stuck:stuck:4 fifo2_last:last:6
MBIST_NETLIST_RUNS := pass:none:-1 chroma1_last:last:1

# RTL, a few seconds a run, fit for CI
mbist-rtl: $(MBIST_SOURCES)
	@mkdir -p $(GATE_MBIST_DIR)
	MBIST_TIMEOUT=300 tests/mbist/run.sh rtl $(GATE_MBIST_DIR)/rtl $(MBIST_RTL_RUNS) 2>&1 \
		| tee $(GATE_MBIST_DIR)/mbist_rtl.log

# With the comparators cut off in a copy of the sequencer, a stuck bit must go
# unreported and the bench must fail
mbist-rtl-bad: $(MBIST_SOURCES)
	@mkdir -p $(GATE_MBIST_DIR)/bad
	sed 's/fail <= fail | mismatch;/fail <= fail;/' rtl/march_sequencer.sv > $(GATE_MBIST_DIR)/bad/march_sequencer.sv
	! cmp -s rtl/march_sequencer.sv $(GATE_MBIST_DIR)/bad/march_sequencer.sv
	if MBIST_FILES="$(subst rtl/march_sequencer.sv,$(GATE_MBIST_DIR)/bad/march_sequencer.sv,$(DESIGN_FILES))" \
		tests/mbist/run.sh rtl $(GATE_MBIST_DIR)/bad chroma1_stuck:stuck:1 > $(GATE_MBIST_DIR)/bad/run.log 2>&1; then \
		echo "mbist passed without comparators"; exit 1; fi
	grep 'expected fail bits 0000010' $(GATE_MBIST_DIR)/bad/run.log

# Final netlist with the layout's delays, the SDF maximum at the slow corner and
# the minimum at the fast one, from the files that the scan simulation uses.
# The two runs of a corner share one build and start together. A run takes 5
# to 7 minutes, most of it reading the SDF.
MBIST_NETLIST := MBIST_TIMEOUT=1800 MBIST_JOBS=2 tests/mbist/run.sh netlist

mbist-netlist-slow: $(FINAL_NETLIST) $(FINAL_SDF_SLOW) $(MBIST_SOURCES)
	@mkdir -p $(GATE_MBIST_DIR)
	$(MBIST_NETLIST) $(GATE_MBIST_DIR)/netlist_slow $(FINAL_NETLIST) $(FINAL_SDF_SLOW) max $(MBIST_NETLIST_RUNS) 2>&1 \
		| tee $(GATE_MBIST_DIR)/mbist_netlist_slow.log

mbist-netlist-fast: $(FINAL_NETLIST) $(FINAL_SDF_FAST) $(MBIST_SOURCES)
	@mkdir -p $(GATE_MBIST_DIR)
	$(MBIST_NETLIST) $(GATE_MBIST_DIR)/netlist_fast $(FINAL_NETLIST) $(FINAL_SDF_FAST) min $(MBIST_NETLIST_RUNS) 2>&1 \
		| tee $(GATE_MBIST_DIR)/mbist_netlist_fast.log

# The netlist runner must fail on a fault run that expects the fail bit of the
# wrong macro, on a missing SDF, on an SDF that Icarus cannot read, and on the
# layout's SDF with every cell delay set to zero, which annotates cleanly.
# The wires stay, because the copy leaves out those under 5 ps and Icarus
# rejects the empty block that would remain at the top.
MBIST_BAD_DIR := $(GATE_MBIST_DIR)/netlist_bad

mbist-netlist-bad:
	$(MAKE) -j2 mbist-bad-status mbist-bad-sdf

mbist-bad-status: $(FINAL_NETLIST) $(FINAL_SDF_SLOW) $(MBIST_SOURCES)
	@mkdir -p $(MBIST_BAD_DIR)
	if $(MBIST_NETLIST) $(MBIST_BAD_DIR)/wrong_macro $(FINAL_NETLIST) $(FINAL_SDF_SLOW) max chroma1_as_chroma2:last:1:2 \
		> $(MBIST_BAD_DIR)/wrong_macro.log 2>&1; then echo "mbist passed with the wrong macro expected"; exit 1; fi
	grep -E 'expected fail bits 0000100|instead of 0x027f' $(MBIST_BAD_DIR)/wrong_macro.log

mbist-bad-sdf: $(FINAL_NETLIST) $(FINAL_SDF_SLOW) $(MBIST_SOURCES)
	@mkdir -p $(MBIST_BAD_DIR)
	if $(MBIST_NETLIST) $(MBIST_BAD_DIR)/missing $(FINAL_NETLIST) $(MBIST_BAD_DIR)/missing.sdf max pass:none:-1 \
		> $(MBIST_BAD_DIR)/missing.log 2>&1; then echo "mbist passed without an SDF"; exit 1; fi
	grep 'missing or empty' $(MBIST_BAD_DIR)/missing.log
	echo '(DELAYFILE (SDFVERSION "3.0") (DESIGN "$(DESIGN_TOP)") (TIMESCALE 1ns))' > $(MBIST_BAD_DIR)/empty.sdf
	if $(MBIST_NETLIST) $(MBIST_BAD_DIR)/empty_sdf $(FINAL_NETLIST) $(MBIST_BAD_DIR)/empty.sdf max pass:none:-1 \
		> $(MBIST_BAD_DIR)/empty_sdf.log 2>&1; then echo "mbist passed with an SDF without cells"; exit 1; fi
	grep 'messages from the SDF annotation' $(MBIST_BAD_DIR)/empty_sdf.log
	perl -pe 's/\([-\d.]*:[-\d.]*:[-\d.]*\)/(0::0)/g if /IOPATH/' $(FINAL_SDF_SLOW) > $(MBIST_BAD_DIR)/zero.sdf
	if $(MBIST_NETLIST) $(MBIST_BAD_DIR)/zero_sdf $(FINAL_NETLIST) $(MBIST_BAD_DIR)/zero.sdf max pass:none:-1 \
		> $(MBIST_BAD_DIR)/zero_sdf.log 2>&1; then echo "mbist passed with every delay zero"; exit 1; fi
	! grep 'messages from the SDF annotation' $(MBIST_BAD_DIR)/zero_sdf.log
	grep 'did not take effect' $(MBIST_BAD_DIR)/zero_sdf.log

# Four-state reset check on the final netlist. Bond pads have no model and get
# an empty shell.
XCHECK_NETLIST_DIR := $(GATE_MBIST_DIR)/xprop

xcheck-netlist: $(FINAL_NETLIST) tests/xprop/run.sh tests/xprop/x_after_reset.sv
	@mkdir -p $(XCHECK_NETLIST_DIR)
	printf 'module bondpad_70x70 (pad);\n    inout pad;\nendmodule\n' > $(XCHECK_NETLIST_DIR)/physical.v
	XCHECK_OUT=$(XCHECK_NETLIST_DIR) XCHECK_FILES="$(XCHECK_NETLIST_DIR)/physical.v $(FINAL_NETLIST)" \
		timeout -k 10 900 tests/xprop/run.sh 2>&1 | tee $(XCHECK_NETLIST_DIR)/xcheck.log

# Bad copy: the pad of syn_le loses its driver, so the pin floats and the check must name it
xcheck-netlist-bad: $(FINAL_NETLIST) tests/xprop/run.sh tests/xprop/x_after_reset.sv
	@mkdir -p $(XCHECK_NETLIST_DIR)/bad
	printf 'module bondpad_70x70 (pad);\n    inout pad;\nendmodule\n' > $(XCHECK_NETLIST_DIR)/bad/physical.v
	perl -pe 's/(u_pad_syn_le \(\.c2p\()[^)]*\)/$${1}xcheck_open)/' $(FINAL_NETLIST) > $(XCHECK_NETLIST_DIR)/bad/netlist.v
	grep -q 'u_pad_syn_le (.c2p(xcheck_open)' $(XCHECK_NETLIST_DIR)/bad/netlist.v
	if XCHECK_OUT=$(XCHECK_NETLIST_DIR)/bad \
		XCHECK_FILES="$(XCHECK_NETLIST_DIR)/bad/physical.v $(XCHECK_NETLIST_DIR)/bad/netlist.v" \
		timeout -k 10 900 tests/xprop/run.sh > $(XCHECK_NETLIST_DIR)/bad/xcheck.log 2>&1; then \
		echo "xcheck passed on a netlist with syn_le floating"; exit 1; fi
	grep '^FAIL .*syn_le' $(XCHECK_NETLIST_DIR)/bad/run.log | head -3
