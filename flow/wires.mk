# Read with flow/level.mk for one level. Neither target rebuilds the routed database or its SPEF, so
# both work on whatever final database the level has.

# wire values fitted to the level's final database and nominal SPEF, into corner_rc.tcl's table
FIT_ODB ?= $(B)/final.odb
.PHONY: fit-rc
fit-rc:
	FIT_LEVEL=$(LEVEL) FIT_ODB=$(FIT_ODB) FIT_SPEF=$(B)/final.spef $(OPENROAD) -python flow/scripts/fit_rc.py 2>&1 | tee $(B)/fit_rc.log

# setup slack at the 20 worst endpoints and clock latency, extracted at the slow corner, then estimated
# with the platform's and the fitted values
COMPARE_ODB ?= $(B)/final.odb
COMPARE_SPEF ?= $(B)/final_slow.spef
COMPARE_DIR ?= $(B)/wire_compare
.PHONY: wire-compare
wire-compare:
	mkdir -p $(COMPARE_DIR)
	COMPARE_ODB=$(COMPARE_ODB) COMPARE_SPEF=$(COMPARE_SPEF) COMPARE_OUT=$(COMPARE_DIR)/extracted.txt \
	  $(OPENROAD) flow/scripts/wire_compare.tcl 2>&1 | tee $(COMPARE_DIR)/extracted.log
	awk '$$1 == "slack" {print $$3}' $(COMPARE_DIR)/extracted.txt > $(COMPARE_DIR)/endpoints.txt
	COMPARE_ODB=$(COMPARE_ODB) COMPARE_SPEF= COMPARE_ENDPOINTS=$(COMPARE_DIR)/endpoints.txt COMPARE_OUT=$(COMPARE_DIR)/estimated.txt \
	  $(OPENROAD) flow/scripts/wire_compare.tcl 2>&1 | tee $(COMPARE_DIR)/estimated.log
