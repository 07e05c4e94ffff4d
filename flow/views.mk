VIEWS_DIR = build/views
VIEW_LEVELS = eq_channel brx
VIEW_CORNERS = slow typ fast
VIEWS_THREADS ?= 4

# run name and commit written into each manifest; a working tree that differs from the commit is
# marked, so that the views can be traced to exactly what built them. RUN_LEVEL names one level's
# run where the two have names of their own.
VIEWS_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -modified)
RUN ?= $(VIEWS_COMMIT)

# the typical corner's parasitics are the nominal extraction, final.spef
view_spef = build/$(1)/$(if $(filter typ,$(2)),final.spef,final_$(2).spef)

# each view and the file that it is copied from
define view_sources
$(1).gds:build/$(1)/final.gds $(1).v:build/$(1)/final.v $(1).lef:build/$(1)/final/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:build/$(1)/final/$(1)_$(corner).lib \
    $(1)_$(corner).spef:$(call view_spef,$(1),$(corner)) clock_latency_$(corner).txt:build/$(1)/final/clock_latency_$(corner).txt) \
  $(1)_func.sdc:build/$(1)/final/$(1)_func.sdc $(1)_shift.sdc:build/$(1)/final/$(1)_shift.sdc
endef

define view_copy
$(VIEWS_DIR)/$(1)/$(firstword $(subst :, ,$(2))): $(lastword $(subst :, ,$(2)))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(VIEW_LEVELS),$(foreach pair,$(call view_sources,$(level)),$(eval $(call view_copy,$(level),$(pair)))))
view_files = $(foreach pair,$(call view_sources,$(1)),$(VIEWS_DIR)/$(1)/$(firstword $(subst :, ,$(pair))))

# Abstract of the top, written like the partition's: one session for each corner's Liberty, from
# the functional constraints, then antenna values on every signal pin of the LEF.
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_LIBS_slow = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM)_slow_1p08V_125C.lib \
  build/eq_channel/final/eq_channel_slow.lib
VIEW_LIBS_typ = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEW_SRAM)_typ_1p20V_25C.lib \
  build/eq_channel/final/eq_channel_typ.lib
VIEW_LIBS_fast = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEW_SRAM)_fast_1p32V_m55C.lib \
  build/eq_channel/final/eq_channel_fast.lib

build/brx/final/brx.lef: build/brx/final.odb $(foreach corner,$(VIEW_CORNERS),$(call view_spef,brx,$(corner)) \
  $(VIEW_LIBS_$(corner))) flow/sdc/brx_func.sdc flow/scripts/abstract_brx.tcl flow/scripts/antenna_pins.py
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs='$(VIEW_LIBS_slow)';; typ) libs='$(VIEW_LIBS_typ)';; fast) libs='$(VIEW_LIBS_fast)';; esac; \
	  BUILD_DIR=build/brx PLATFORM_DIR=$(VIEW_PLATFORM) FUNC_SDC=flow/sdc/brx_func.sdc ABSTRACT_DIR=$(@D) \
	    ABSTRACT_CORNER=$$corner LIB_FILES="$$libs" openroad -no_init -threads $(VIEWS_THREADS) -exit \
	    flow/scripts/abstract_brx.tcl > $(@D)/abstract_$$corner.log 2>&1 || { rm -f $@; tail -5 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	openroad -no_init -exit -python flow/scripts/antenna_pins.py build/brx/final.odb $@ > $(@D)/antenna_pins.log 2>&1 \
	  || { rm -f $@; cat $(@D)/antenna_pins.log; exit 1; }
	grep '^antenna values' $(@D)/antenna_pins.log

build/brx/final/brx_%.lib build/brx/final/clock_latency_%.txt: build/brx/final/brx.lef ;

# Plain SDC of each level and mode for the chip's timing tool, written by OpenSTA from the flow's
# constraints on the final netlist and the parasitics of all three corners. The port budgets keep
# the reference pin that at_mean_arrival chose there.
VIEW_MODES = func shift
VIEW_SDC_DIR = build/viewsdc
VIEW_SRAM_2P = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_CELLS_slow = $(filter $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_slow))
VIEW_CELLS_typ = $(filter $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_typ))
VIEW_CELLS_fast = $(filter $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_fast))
VIEW_MACROS_brx_slow = $(filter-out $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_slow))
VIEW_MACROS_brx_typ = $(filter-out $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_typ))
VIEW_MACROS_brx_fast = $(filter-out $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_fast))
VIEW_MACROS_eq_channel_slow = $(VIEW_SRAM_2P)_slow_1p08V_125C.lib
VIEW_MACROS_eq_channel_typ = $(VIEW_SRAM_2P)_typ_1p20V_25C.lib
VIEW_MACROS_eq_channel_fast = $(VIEW_SRAM_2P)_fast_1p32V_m55C.lib

define view_sdc_rule
build/$(1)/final/$(1)_$(2).sdc: build/$(1)/final.v $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(1),$(corner)) \
  $(VIEW_CELLS_$(corner)) $(VIEW_MACROS_$(1)_$(corner))) flow/sdc/$(1)_$(2).sdc flow/scripts/view_sdc.tcl
	mkdir -p $$(@D) $(VIEW_SDC_DIR)
	VIEW_DESIGN=$(1) VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_NETLIST=build/$(1)/final.v VIEW_FLOW_SDC=flow/sdc/$(1)_$(2).sdc \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_CELLS_$(corner)='$(VIEW_CELLS_$(corner))' \
	    VIEW_MACROS_$(corner)='$(VIEW_MACROS_$(1)_$(corner))' VIEW_SPEF_$(corner)=$(call view_spef,$(1),$(corner))) \
	  VIEW_SDC=$$@ $(STA) flow/scripts/view_sdc.tcl > $(VIEW_SDC_DIR)/$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; cat $(VIEW_SDC_DIR)/$(1)_$(2).log; exit 1; }
	cat $(VIEW_SDC_DIR)/$(1)_$(2).log
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rule,$(level),$(mode)))))
VIEW_SDC_FILES = $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),build/$(level)/final/$(level)_$(mode).sdc))

# Each file read alone, as a chip's timing tool reads it, with the slow Liberty and the final
# netlist. Any line that starts with Warning or Error in the session's log was printed outside the
# check's own capture, so it fails too.
VIEW_CHECK_NETLIST_eq_channel ?= build/eq_channel/final.v
VIEW_CHECK_NETLIST_brx ?= build/brx/final.v
define view_sdc_check
( log=$(4)/check_$(notdir $(basename $(3))).log; \
  VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_LIBS='$(VIEW_CELLS_slow) $(VIEW_MACROS_$(1)_slow)' VIEW_NETLIST=$(VIEW_CHECK_NETLIST_$(1)) \
    VIEW_SDC=$(3) $(STA) flow/scripts/view_sdc_check.tcl > $$log 2>&1; status=$$?; \
  if grep -q '^\(Warning\|Error\)' $$log; then echo "FAIL $(1) $(2): the session printed a warning or error of its own" >> $$log; status=1; fi; \
  cat $$log; exit $$status )
endef

.PHONY: view-sdc-check view-sdc-check-bad
view-sdc-check: $(VIEW_SDC_FILES) flow/scripts/view_sdc_check.tcl
	mkdir -p $(VIEW_SDC_DIR)
	status=0; \
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(call view_sdc_check,$(level),$(mode),build/$(level)/final/$(level)_$(mode).sdc,$(VIEW_SDC_DIR)) || status=1;)) \
	exit $$status

# The partition's functional file spoiled twice: one constraint on a port that the netlist does not
# have, and a call of at_mean_arrival left in. Each must fail for its own reason.
VIEW_SDC_BAD = $(VIEW_SDC_DIR)/bad
view-sdc-check-bad: build/eq_channel/final/eq_channel_func.sdc flow/scripts/view_sdc_check.tcl
	mkdir -p $(VIEW_SDC_BAD)
	sed '0,/get_ports {soft_valid}/s//get_ports {soft_strobe}/' $< > $(VIEW_SDC_BAD)/missing_port.sdc
	grep -q 'get_ports {soft_strobe}' $(VIEW_SDC_BAD)/missing_port.sdc
	if $(call view_sdc_check,eq_channel,func,$(VIEW_SDC_BAD)/missing_port.sdc,$(VIEW_SDC_BAD)); then \
	  echo "view_sdc_check passed a constraint on a missing port"; exit 1; fi
	grep -q "^FAIL eq_channel func: read_sdc: Warning .* port 'soft_strobe' not found" $(VIEW_SDC_BAD)/check_missing_port.log
	{ cat $<; echo 'set core_edge [at_mean_arrival clk_core]'; } > $(VIEW_SDC_BAD)/helper_call.sdc
	if $(call view_sdc_check,eq_channel,func,$(VIEW_SDC_BAD)/helper_call.sdc,$(VIEW_SDC_BAD)); then \
	  echo "view_sdc_check passed a call of at_mean_arrival"; exit 1; fi
	grep -q '^FAIL eq_channel func: read_sdc stopped: .*invalid command name "at_mean_arrival"' $(VIEW_SDC_BAD)/check_helper_call.log

.PHONY: handoff handoff-eq_channel handoff-brx views-commit liberty-budgets liberty-budgets-bad

# Views of each level from its final database; the partition's own views come from the flow.
# HANDOFF_BUILT=1 takes the final databases in build/ as they stand and runs no flow stage.
handoff: handoff-eq_channel handoff-brx

handoff-eq_channel: $(if $(HANDOFF_BUILT),,gds-eq_channel views-eq_channel)
handoff-brx: $(if $(HANDOFF_BUILT),,gds-brx)
handoff-eq_channel handoff-brx: handoff-%:
	$(MAKE) --no-print-directory $(call view_files,$*)
	python3 flow/scripts/manifest.py --level $* --run '$(or $(RUN_$*),$(RUN))' --commit='$(VIEWS_COMMIT)' \
	  --out $(VIEWS_DIR)/$*/MANIFEST.txt $(call view_files,$*)

# The chip team's text views are committed under views/, where sign-off's rebuilt check holds
# them to the ones just built, with the manifest of the run that built them (sizes and SHA-256 of
# every view, GDS, netlists and parasitics included). Copy them only from a recorded final run.
views-commit:
	for level in $(VIEW_LEVELS); do \
	  test -f $(VIEWS_DIR)/$$level/MANIFEST.txt || { echo "no hand-off views of $$level: make handoff-$$level"; exit 1; }; \
	  mkdir -p views/$$level; \
	  rm -f views/$$level/*.lef views/$$level/*.lib views/$$level/*.sdc; \
	  cp $(VIEWS_DIR)/$$level/*.lef $(VIEWS_DIR)/$$level/*.lib $(VIEWS_DIR)/$$level/*.sdc \
	    $(VIEWS_DIR)/$$level/MANIFEST.txt views/$$level/; \
	  sed -n '1,3p' $(VIEWS_DIR)/$$level/MANIFEST.txt; \
	done

# the top's Liberty model against the port budgets of signoff/brx.toml and the functional constraints;
# BUDGET_VIEWS and BUDGET_MODEL name another folder of views and the stem of its Liberty files
BUDGET_DIR = build/budgets
BUDGET_CONFIG ?= signoff/brx.toml
BUDGET_VIEWS ?= $(VIEWS_DIR)/brx
BUDGET_MODEL ?= brx
BUDGET_CHECK = python3 -B flow/scripts/liberty_budgets.py --config $(BUDGET_CONFIG) --sdc flow/sdc/brx_func.sdc --mode func
budget_corners = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(1)/$(BUDGET_MODEL)_$(corner).lib $(BUDGET_VIEWS)/clock_latency_$(corner).txt)
BUDGET_INPUTS = $(foreach corner,$(VIEW_CORNERS),$(BUDGET_VIEWS)/$(BUDGET_MODEL)_$(corner).lib $(BUDGET_VIEWS)/clock_latency_$(corner).txt) \
  $(BUDGET_CONFIG) signoff/brx.limits.toml flow/sdc/brx_func.sdc flow/scripts/liberty_budgets.py

liberty-budgets: $(BUDGET_INPUTS)
	mkdir -p $(BUDGET_DIR)
	$(BUDGET_CHECK) $(call budget_corners,$(BUDGET_VIEWS)) > $(BUDGET_DIR)/check.log 2>&1; \
	  status=$$?; cat $(BUDGET_DIR)/check.log; exit $$status

# A copy whose out_valid is 5 ns slower to its output at the slow corner must fail, and on that port.
BUDGET_BAD_PIN = out_valid
liberty-budgets-bad: $(BUDGET_INPUTS) flow/scripts/slow_arc.py
	mkdir -p $(BUDGET_DIR)/bad
	cp $(BUDGET_VIEWS)/$(BUDGET_MODEL)_typ.lib $(BUDGET_VIEWS)/$(BUDGET_MODEL)_fast.lib $(BUDGET_DIR)/bad/
	python3 -B flow/scripts/slow_arc.py $(BUDGET_VIEWS)/$(BUDGET_MODEL)_slow.lib $(BUDGET_BAD_PIN) 5.0 \
	  $(BUDGET_DIR)/bad/$(BUDGET_MODEL)_slow.lib
	if $(BUDGET_CHECK) $(call budget_corners,$(BUDGET_DIR)/bad) > $(BUDGET_DIR)/bad/check.log 2>&1; then \
	  echo "liberty_budgets passed an arc made 5 ns slower"; exit 1; fi
	grep '^FAIL' $(BUDGET_DIR)/bad/check.log
	grep -q '^FAIL out_\* slow setup: $(BUDGET_BAD_PIN) misses its budget' $(BUDGET_DIR)/bad/check.log

# Worst slack of each port group from the Liberty model against the netlist's own timing: the
# final netlist with its parasitics and the functional constraints, in one OpenSTA session a
# corner as sign-off times the top, with the partitions and SRAMs by their Liberty views. It is a
# report, so a missed budget shows only as a figure. The inputs are tested in the recipe and are
# not prerequisites, so that the report never rebuilds a view.
PORT_SLACK_DIR = build/portslack
PORT_SLACK_MODEL ?= $(VIEWS_DIR)/brx
PORT_SLACK_NETLIST ?= build/brx/final.v
PORT_SLACK_SPEF ?= build/brx/final_CORNER.spef
PORT_SLACK_SDC ?= flow/sdc/brx_func.sdc
PORT_SLACK_CORNERS = slow fast
PORT_SLACK_BUILT = $(foreach corner,$(PORT_SLACK_CORNERS),$(PORT_SLACK_MODEL)/brx_$(corner).lib \
  $(PORT_SLACK_MODEL)/clock_latency_$(corner).txt) $(PORT_SLACK_NETLIST) \
  $(foreach corner,$(PORT_SLACK_CORNERS),$(subst CORNER,$(corner),$(PORT_SLACK_SPEF)) \
  build/eq_channel/final/eq_channel_$(corner).lib) $(PORT_SLACK_SDC)
PORT_SLACK_INPUTS = $(PORT_SLACK_BUILT) $(filter-out $(PORT_SLACK_BUILT),$(foreach corner,$(PORT_SLACK_CORNERS),$(VIEW_LIBS_$(corner)))) \
  signoff/brx.toml signoff/brx.limits.toml

# one corner's session and the checks that it reports
define port_slack_session
PORT_SLACK_CORNER=$(1) PORT_SLACK_CHECKS='$(2)' PORT_SLACK_CELLS='$(filter $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_$(1)))' \
  PORT_SLACK_MACROS='$(filter-out $(VIEW_PLATFORM)/lib/%,$(VIEW_LIBS_$(1)))' PORT_SLACK_NETLIST=$(PORT_SLACK_NETLIST) \
  PORT_SLACK_SPEF=$(subst CORNER,$(1),$(PORT_SLACK_SPEF)) PORT_SLACK_SDC=$(PORT_SLACK_SDC) \
  PORT_SLACK_TABLE=$(PORT_SLACK_DIR)/netlist_$(1).txt PORT_SLACK_PATHS=$(PORT_SLACK_DIR)/paths_$(1).rpt \
  $(STA) flow/scripts/port_slack.tcl > $(PORT_SLACK_DIR)/netlist_$(1).log 2>&1
endef

.PHONY: port-slack
port-slack:
	mkdir -p $(PORT_SLACK_DIR) $(BUDGET_DIR)
	rm -f $(PORT_SLACK_DIR)/*.txt $(PORT_SLACK_DIR)/*.rpt $(BUDGET_DIR)/port_slack.txt
	for file in $(PORT_SLACK_INPUTS); do \
	  test -r $$file || echo "FAIL port slack: cannot read $$file"; \
	done > $(BUDGET_DIR)/port_slack.txt; \
	if [ -s $(BUDGET_DIR)/port_slack.txt ]; then cat $(BUDGET_DIR)/port_slack.txt; exit 1; fi
	status=0; \
	{ $(call port_slack_session,slow,setup hold); } & slow=$$!; \
	{ $(call port_slack_session,fast,hold); } & fast=$$!; \
	$(BUDGET_CHECK) $(foreach corner,$(PORT_SLACK_CORNERS),--corner $(corner) $(PORT_SLACK_MODEL)/brx_$(corner).lib \
	  $(PORT_SLACK_MODEL)/clock_latency_$(corner).txt) --table $(PORT_SLACK_DIR)/model.txt > $(PORT_SLACK_DIR)/model.log 2>&1; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	python3 -B flow/scripts/port_slack.py --model $(PORT_SLACK_DIR)/model.txt \
	  $(foreach corner,$(PORT_SLACK_CORNERS),--netlist $(PORT_SLACK_DIR)/netlist_$(corner).txt) \
	  $(addprefix --input ,$(PORT_SLACK_BUILT)) > $(BUDGET_DIR)/port_slack.txt || status=1; \
	test $$status -eq 0 || echo "FAIL port slack: see the logs in $(PORT_SLACK_DIR)" >> $(BUDGET_DIR)/port_slack.txt; \
	cat $(BUDGET_DIR)/port_slack.txt; \
	exit $$status
