# Clock tree, routing, GDS and sign-off stages, included by the Makefile

ROUTE_CORES ?= 8
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: cts route final gds signoff signoff-reports clock-report clock-pin-check clock-pin-check-bad

cts: $(OUT_DIR)/cts.odb
route: $(OUT_DIR)/route.odb
final: $(OUT_DIR)/final.odb
gds: $(OUT_DIR)/final.gds

INPUTS_cts := $(OUT_DIR)/detail_place.odb flow/cts.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
INPUTS_route := $(OUT_DIR)/cts.odb flow/route.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
INPUTS_final := $(OUT_DIR)/route.odb flow/finish.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
INPUTS_gds := $(OUT_DIR)/final.def flow/gds.py flow/fill.py flow/backend.mk

$(OUT_DIR)/cts.hash: $(OUT_DIR)/detail_place.odb
$(OUT_DIR)/route.hash: $(OUT_DIR)/cts.odb
$(OUT_DIR)/final.hash: $(OUT_DIR)/route.odb
$(OUT_DIR)/gds.hash: $(OUT_DIR)/final.odb

# Detailed routing takes most of the run, so it gets more threads and time
$(OUT_DIR)/route.odb: $(OUT_DIR)/route.hash
	NUM_CORES=$(ROUTE_CORES) timeout 14400 openroad -exit -no_init -threads $(ROUTE_CORES) flow/route.tcl 2>&1 \
		| tee $(LOG_DIR)/route.log > /dev/null

$(OUT_DIR)/final.odb: $(OUT_DIR)/final.hash
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/final.log > /dev/null

$(OUT_DIR)/final.def $(OUT_DIR)/final.v: $(OUT_DIR)/final.odb

# GDS: cell layouts and seal ring, our own Activ, GatPoly and Metal1 fill
# outside the cells, then the kit's metal fill. The kit's Activ fill is left
# out, because it takes over half an hour on this die.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds \
	$(KIT_LIB)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	$(KIT_LIB)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds

$(OUT_DIR)/final.gds: $(OUT_DIR)/gds.hash
	$(KLAYOUT_ENV) timeout 3600 klayout -n sg13g2 -zz -r flow/gds.py \
		-rd def_file=$(OUT_DIR)/final.def -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
		-rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd output=$(OUT_DIR)/sealed.gds 2>&1 | tee $(LOG_DIR)/gds.log
	timeout 3600 klayout -b -r flow/fill.py -rd input=$(OUT_DIR)/sealed.gds -rd output=$(OUT_DIR)/filled.gds \
		2>&1 | tee $(LOG_DIR)/fill.log
	$(KLAYOUT_ENV) timeout 3600 klayout -n sg13g2 -zz \
		-r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
		-rd output_file=$(OUT_DIR)/final.gds -rd no_activ -rd no_metal $(OUT_DIR)/filled.gds 2>&1 | tee -a $(LOG_DIR)/fill.log

# Clock insertion, clock pin slew, port-register skew, forwarded clocks and
# the FIFO read # clock, one corner a session. Clock pin slew is held at typical, in function.
CLOCK_REPORTS := $(foreach mode,func mbist,$(foreach corner,slow fast,$(OUT_DIR)/reports/clock_$(mode)_$(corner).rpt)) \
	$(OUT_DIR)/reports/clock_func_typ.rpt
CLOCK_PIN_SLEW := 0.150

clock-report: $(CLOCK_REPORTS)

$(OUT_DIR)/reports/clock_%.rpt: $(OUT_DIR)/final.odb flow/clock_report.tcl $(SDC_FILES)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DATABASE=$(OUT_DIR)/final.odb PARASITICS=rcx \
		$(OPENROAD) flow/clock_report.tcl > $@.log 2>&1
	grep -v '^\[' $@.log > $@

# Worst register and clock gate pins against the limit, and once against a
# limit that the layout cannot meet
clock-pin-check: $(OUT_DIR)/reports/clock_func_typ.rpt
	python3 flow/clock_pins.py $< $(CLOCK_PIN_SLEW)

clock-pin-check-bad: $(OUT_DIR)/reports/clock_func_typ.rpt
	if python3 flow/clock_pins.py $< 0.010 > $(LOG_DIR)/clock_pin_bad.log 2>&1; then \
		echo "clock-pin-check passed a 10 ps limit"; exit 1; fi
	grep 'over the limit' $(LOG_DIR)/clock_pin_bad.log

OWN_CHECKS += clock-pin-check clock-pin-check-bad

# Everything from a clean checkout to the GDS and the hand-off views, then
# sign-off and the project's own checks. Both parts always run, and the
# target fails if either does.
signoff: gds clock-report views
	status=0; \
	timeout 36000 signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) signoff-reports || status=1; \
	exit $$status

# Power by unit and kind, port figures and the clock gates' expected saving
signoff-reports: power-units port-figures power-activity gate-shares
	$(MAKE) gate-report GATE_DATABASE=$(OUT_DIR)/cts.odb
