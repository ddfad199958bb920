# Metal above Metal5 on the final layout

TOP_LAYER_DB ?= $(OUT_DIR)/final.odb
TOP_LAYER_DIR ?= build/top_layer
TOP_LAYER_OPENROAD := timeout 1800 openroad -exit -no_init -threads 1

.PHONY: check-top-layer check-top-layer-bad

OWN_CHECKS += check-top-layer

# The sign-off routing check counts every bond pad connection on TopMetal2 as
# a layer violation, so this check stands in for it and allows signal metal
# above Metal5 only inside the bond pads and pad cells
check-top-layer: $(TOP_LAYER_DB) | $(TOP_LAYER_DIR)
	TOP_LAYER_DB=$(TOP_LAYER_DB) $(TOP_LAYER_OPENROAD) flow/check_top_layer.tcl 2>&1 \
		| tee $(TOP_LAYER_DIR)/check_top_layer.log

# Bad copy: one core net climbs through a TopVia1 to a TopMetal1 wire that
# ends in a patch, and the check must report all three
define top_layer_bad_wire
read_db $::env(TOP_LAYER_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
set pin [[lindex [$net getITerms] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} break
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint [expr {$x + 20000}] $y
$encoder addRect -500 -500 500 500
$encoder end
puts "[$net getName] taken to TopMetal1 at $x $y"

write_db $::env(BAD_DB)
endef

check-top-layer-bad: $(TOP_LAYER_DB) | $(TOP_LAYER_DIR)
	$(file >$(TOP_LAYER_DIR)/bad_wire.tcl,$(value top_layer_bad_wire))
	TOP_LAYER_DB=$(TOP_LAYER_DB) BAD_DB=$(TOP_LAYER_DIR)/bad.odb $(TOP_LAYER_OPENROAD) $(TOP_LAYER_DIR)/bad_wire.tcl \
		> $(TOP_LAYER_DIR)/bad_wire.log 2>&1
	if TOP_LAYER_DB=$(TOP_LAYER_DIR)/bad.odb $(TOP_LAYER_OPENROAD) flow/check_top_layer.tcl \
		> $(TOP_LAYER_DIR)/check_top_layer_bad.log 2>&1; then \
		echo "check_top_layer passed on $(TOP_LAYER_DIR)/bad.odb"; exit 1; fi
	grep '^FAIL' $(TOP_LAYER_DIR)/check_top_layer_bad.log
	test $$(grep -cE '^FAIL \S+ (via \S+ TopVia1|wire TopMetal1|patch TopMetal1) ' $(TOP_LAYER_DIR)/check_top_layer_bad.log) -eq 3

$(TOP_LAYER_DIR):
	mkdir -p $@
