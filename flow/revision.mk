# Revision codes read at the pins of the final netlist, included by the Makefile

REVISION_IDCODE := 5DB80001
REVISION_ID := DB05

.PHONY: revision-check revision-check-bad

revision-check: $(OUT_DIR)/final.odb
	tests/revision/run.sh $(OUT_DIR)/revision $(OUT_DIR)/final.v $(REVISION_IDCODE) $(REVISION_ID) 2>&1 \
		| tee $(LOG_DIR)/revision.log

# Release 2.1's codes must fail on this netlist
revision-check-bad: $(OUT_DIR)/final.odb
	if tests/revision/run.sh $(OUT_DIR)/revision_bad $(OUT_DIR)/final.v 4DB80001 DB04 \
		> $(LOG_DIR)/revision_bad.log 2>&1; then echo "revision check passed release 2.1's codes"; exit 1; fi
	grep 'FAIL IDCODE after trst_n differs in bit 28 (version)' $(LOG_DIR)/revision_bad.log

OWN_CHECKS += revision-check revision-check-bad
