# Stages of the channel-mask ECO, read with flow/level.mk and BUILD_DIR = build/brx_mask, so that
# the antenna, hold-patch and final stages of level.mk follow it on that folder.
MASK_START = build/brx/final.odb
MASK_CHAINS_INPUT = build/brx/scan_chains.txt
export MASK_CHAINS_INPUT

$(B)/mask_edit.hash: $(MASK_START) $(MASK_CHAINS_INPUT) flow/scripts/mask_eco.tcl flow/scripts/route_edit.tcl \
  flow/scripts/routing.tcl flow/scripts/check_supplies.tcl $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/mask_edit.odb: $(B)/mask_edit.hash
	MASK_ECO_INPUT=$(MASK_START) $(CORNER_OPENROAD) flow/scripts/mask_eco.tcl 2>&1 | tee $(B)/mask_edit.log

.PHONY: mask-logic
mask-logic: $(MASK_START)
	mkdir -p $(B)
	MASK_ECO_INPUT=$(MASK_START) MASK_ECO_STOP=logic $(CORNER_OPENROAD) flow/scripts/mask_eco.tcl 2>&1 | tee $(B)/mask_logic.log

# repair on the extracted wires of the edited database, extracted in a session of its own
$(B)/mask.hash: $(B)/mask_edit.odb flow/scripts/eco_extract.tcl flow/scripts/mask_repair.tcl flow/scripts/route_edit.tcl \
  flow/scripts/routing.tcl flow/scripts/extract.tcl flow/scripts/check_supplies.tcl flow/$(LEVEL)/eco.mk $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/mask.odb: $(B)/mask.hash
	ECO_INPUT=$(B)/mask_edit.odb ECO_ROUND=mask $(CORNER_OPENROAD) flow/scripts/eco_extract.tcl 2>&1 | tee $(B)/mask_extract.log
	ECO_ROUND=mask $(CORNER_OPENROAD) flow/scripts/mask_repair.tcl 2>&1 | tee $(B)/mask_repair.log
