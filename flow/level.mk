include flow/$(LEVEL)/config.mk

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export BUILD_DIR = build/$(LEVEL)
export NUM_CORES ?= 4

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
B = $(BUILD_DIR)
ORFS_RESULTS = $(B)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(B)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOAD = flow/scripts/load.tcl flow/$(LEVEL)/config.mk $(FUNC_SDC) $(LIB_FILES)

.PHONY: FORCE
FORCE:

# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so
# a stage runs again when the content of an input changes and not when only its date does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis, which sees only the settings that ORFS reads and not the rest of config.mk
SYNTH_SETTINGS = DESIGN_NAME PLATFORM VERILOG_FILES SYNTH_HDL_FRONTEND SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS \
  LIB_FILES ABC_CLOCK_PERIOD_IN_PS ABC_AREA SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_BLACKBOXES \
  SYNTH_MEMORY_MAX_BITS
$(B)/synth.hash: STAMP_SETTINGS = $(foreach name,$(SYNTH_SETTINGS),$(name)=$($(name)))
$(B)/synth.hash: $(VERILOG_FILES) $(SDC_FILE) $(ADDITIONAL_LEFS) $(ADDITIONAL_SLOW_LIBS) FORCE
	$(stamp)

$(B)/synth.odb: $(B)/synth.hash
	rm -rf $(B)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
	  WORK_HOME=$(abspath $(B)/orfs) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(B)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(B)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# floorplan, with the scan swap ahead of the grid
$(B)/floorplan.hash: $(B)/synth.odb flow/scripts/floorplan_$(LEVEL).tcl flow/scripts/tracks.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/tie_cells.tcl flow/scripts/check_macros.tcl $(LOAD) FORCE
	$(stamp)

$(B)/floorplan.odb: $(B)/floorplan.hash
	$(OPENROAD) flow/scripts/floorplan_$(LEVEL).tcl 2>&1 | tee $(B)/floorplan.log

# power grid
$(B)/grid.hash: $(B)/floorplan.odb flow/scripts/grid_$(LEVEL).tcl flow/$(LEVEL)/config.mk FORCE
	$(stamp)

$(B)/grid.odb: $(B)/grid.hash
	$(OPENROAD) flow/scripts/grid_$(LEVEL).tcl 2>&1 | tee $(B)/grid.log

# global placement and scan stitching
$(B)/global_place.hash: $(B)/grid.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/check_supplies.tcl $(LOAD) FORCE
	$(stamp)

$(B)/global_place.odb: $(B)/global_place.hash
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(B)/global_place.log

# repair and detailed placement
$(B)/place.hash: $(B)/global_place.odb flow/scripts/place.tcl flow/scripts/report_place.tcl \
  flow/scripts/rebuffer_strings.tcl flow/scripts/check_supplies.tcl $(LOAD) FORCE
	$(stamp)

$(B)/place.odb: $(B)/place.hash
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(B)/place.log

# abstract of the partition, one session for each corner
define abstract
	for corner in slow typ fast; do \
	  libs=$$corner; libs=$${libs^^}_LIB_FILES; \
	  ABSTRACT_STAGE=$(1) ABSTRACT_DIR=$(2) ABSTRACT_CORNER=$$corner LIB_FILES="$${!libs}" \
	    $(OPENROAD) flow/scripts/abstract.tcl > $(2)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	openroad -no_init -exit -python flow/scripts/antenna_pins.py $(B)/$(1).odb $(2)/$(DESIGN_NAME).lef \
	  2>&1 | tee $(2)/antenna_pins.log
endef

$(B)/abstract.hash: $(B)/place.odb flow/scripts/abstract.tcl flow/scripts/antenna_pins.py $(LOAD) FORCE
	$(stamp)

$(B)/$(DESIGN_NAME).lef: $(B)/abstract.hash
	$(call abstract,place,$(B))

.PHONY: congestion check-floorplan check-floorplan-bad

# global routing estimate of the placed database, for its overflow
congestion: $(B)/place.odb flow/scripts/congestion.tcl
	$(OPENROAD) flow/scripts/congestion.tcl 2>&1 | tee $(B)/congestion.log

# floorplan and scan targets on the placed database, or on the one that FLOORPLAN_DB names
FLOORPLAN_DB ?= $(B)/place.odb
check-floorplan: $(FLOORPLAN_DB) flow/check_floorplan.py
	openroad -no_init -exit -python flow/check_floorplan.py $(FLOORPLAN_DB)

# The same check on a copy with one macro turned must fail, and on that item.
check-floorplan-bad: $(B)/place.odb flow/check_floorplan.py flow/scripts/turn_macro.tcl
	mkdir -p $(B)/bad
	STAGE_INPUT=$(B)/place.odb STAGE_OUTPUT=$(B)/bad/place.odb MACRO_PATTERN='$(TURNED_MACRO)' MACRO_ORIENT=$(TURNED_ORIENT) \
	  $(OPENROAD) flow/scripts/turn_macro.tcl > $(B)/bad/turn.log 2>&1
	if openroad -no_init -exit -python flow/check_floorplan.py $(B)/bad/place.odb > $(B)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	grep -q '^FAIL .*orientation' $(B)/bad/check.log
	grep '^FAIL' $(B)/bad/check.log

# settings of the tree and routing, kept apart so that they do not touch the earlier stages
-include flow/$(LEVEL)/route.mk
export ROUTE_REPAIR_MARGIN ?= 30
export CORNER_SLOW_LIBS ?= $(SLOW_LIB_FILES)
export CORNER_FAST_LIBS ?= $(FAST_LIB_FILES)
CORNER_OPENROAD = SLOW_LIB_FILES="$(CORNER_SLOW_LIBS)" FAST_LIB_FILES="$(CORNER_FAST_LIBS)" $(OPENROAD)
CORNER_LOAD = flow/scripts/load_corners.tcl flow/scripts/corner_rc.tcl flow/$(LEVEL)/route.mk $(FUNC_SDC) $(CORNER_SLOW_LIBS) $(CORNER_FAST_LIBS)

# clock trees, then setup and hold repair at both corners
$(B)/cts.hash: $(B)/place.odb flow/scripts/cts.tcl flow/scripts/cts_repair.tcl $(wildcard flow/scripts/trunk_$(LEVEL).tcl \
  flow/scripts/balance_$(LEVEL).tcl) flow/scripts/clock_delay.tcl $(TREE_INPUTS) $(if $(SHIFT_BALANCE),flow/scripts/shift_balance.tcl $(SHIFT_SDC)) \
  flow/scripts/check_supplies.tcl $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/cts.odb: $(B)/cts.hash
	$(CORNER_OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(B)/cts.log
	$(if $(SHIFT_BALANCE),$(CORNER_OPENROAD) flow/scripts/shift_balance.tcl 2>&1 | tee $(B)/shift_balance.log)
	$(CORNER_OPENROAD) flow/scripts/cts_repair.tcl 2>&1 | tee $(B)/cts_repair.log

# global route with repair and antenna diodes, then detailed route
$(B)/route.hash: $(B)/cts.odb flow/scripts/route.tcl flow/scripts/routing.tcl $(wildcard flow/scripts/route_$(LEVEL).tcl) \
  flow/scripts/rebuffer_strings.tcl flow/scripts/check_supplies.tcl $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/route.odb: $(B)/route.hash
	$(CORNER_OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(B)/route.log

# repair on the extracted wires of the routed database, and routing of the nets that it touched,
# for a level that sets ROUTE_ECO
-include flow/$(LEVEL)/eco.mk
ifneq ($(ROUTE_ECO),)
export FINAL_INPUT = $(B)/eco.odb
$(B)/eco.hash: $(B)/route.odb flow/scripts/eco.tcl flow/scripts/route_edit.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_clock.tcl flow/scripts/clock_delay.tcl \
  flow/scripts/routing.tcl flow/scripts/extract.tcl flow/$(LEVEL)/eco.mk $(SHIFT_SDC) $(if $(FINAL_VIEWS),$(FINAL_VIEWS)/clock_latency_slow.txt) \
  flow/scripts/check_supplies.tcl $(CORNER_LOAD) FORCE
	$(stamp)

# Each round extracts the last round's database in a session of its own, then repairs and routes.
$(B)/eco.odb: $(B)/eco.hash
	input=$(B)/route.odb; round=0; \
	for mode in $(ECO_MODES); do \
	  round=$$((round + 1)); \
	  ECO_INPUT=$$input ECO_ROUND=$$round $(CORNER_OPENROAD) flow/scripts/eco_extract.tcl 2>&1 | tee $(B)/eco_extract_$$round.log || exit 1; \
	  ECO_INPUT=$$input ECO_ROUND=$$round ECO_MODE=$$mode $(CORNER_OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(B)/eco_$$round.log || exit 1; \
	  input=$(B)/eco_$$round.odb; \
	done; \
	cp $$input $@
else
export FINAL_INPUT = $(B)/route.odb
endif

# antenna diodes where the router's ratio, with a macro's own, comes within a margin of the limit,
# on the database that the ECO left
-include flow/$(LEVEL)/antenna.mk
ifneq ($(ANTENNA_MARGIN),)
ANTENNA_INPUT := $(FINAL_INPUT)
$(B)/antenna.hash: $(ANTENNA_INPUT) flow/scripts/antenna_eco.tcl flow/scripts/antenna_query.py flow/scripts/route_edit.tcl flow/scripts/routing.tcl \
  flow/scripts/extract.tcl flow/scripts/check_supplies.tcl flow/$(LEVEL)/antenna.mk $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/antenna.odb: $(B)/antenna.hash
	ANTENNA_INPUT=$(ANTENNA_INPUT) $(CORNER_OPENROAD) flow/scripts/antenna_eco.tcl 2>&1 | tee $(B)/antenna.log
export FINAL_INPUT = $(B)/antenna.odb
endif

# delay cells ahead of the endpoints still short of hold in a level's named mode, last before the
# final stage, on the antenna stage's database and parasitics
-include flow/$(LEVEL)/patch.mk
ifneq ($(PATCH_HOLD_MODE),)
PATCH_INPUT := $(FINAL_INPUT)
$(B)/patch.hash: $(PATCH_INPUT) flow/scripts/hold_patch.tcl flow/scripts/route_edit.tcl flow/scripts/routing.tcl \
  flow/scripts/extract.tcl flow/scripts/check_supplies.tcl flow/$(LEVEL)/patch.mk $(SHIFT_SDC) $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/patch.odb: $(B)/patch.hash
	PATCH_INPUT=$(PATCH_INPUT) $(CORNER_OPENROAD) flow/scripts/hold_patch.tcl 2>&1 | tee $(B)/patch.log
export FINAL_INPUT = $(B)/patch.odb
endif

# fill, final database, netlist and parasitics
$(B)/final.hash: $(FINAL_INPUT) flow/scripts/final.tcl flow/scripts/extract.tcl flow/scripts/check_supplies.tcl $(CORNER_LOAD) FORCE
	$(stamp)

$(B)/final.odb: $(B)/final.hash
	$(CORNER_OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(B)/final.log

# layout, from the final DEF and the cells' and macros' own layouts
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(PARTITION_GDS)
$(B)/final.gds: $(B)/final.odb $(GDS_INPUTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(B)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(abspath $(ADDITIONAL_LEFS)) --reference-dir $(abspath $(B)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(B)/final.def -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file= -rd out_file=$(B)/final.next.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/gds.log
	mv $(B)/final.next.gds $@

# the partition's views from its final database, one session for each corner
$(B)/final/$(DESIGN_NAME).lef: $(B)/final.odb flow/scripts/abstract.tcl flow/scripts/antenna_pins.py
	mkdir -p $(B)/final
	$(call abstract,final,$(B)/final)
