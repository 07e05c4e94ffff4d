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
  $(1)_func.sdc:flow/sdc/$(1)_func.sdc $(1)_shift.sdc:flow/sdc/$(1)_shift.sdc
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

# the top's Liberty model against the port budgets of signoff/brx.toml and the functional constraints
BUDGET_DIR = build/budgets
BUDGET_CHECK = python3 -B flow/scripts/liberty_budgets.py --config signoff/brx.toml --sdc flow/sdc/brx_func.sdc --mode func
budget_corners = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(1)/brx_$(corner).lib $(VIEWS_DIR)/brx/clock_latency_$(corner).txt)
BUDGET_INPUTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/brx/brx_$(corner).lib $(VIEWS_DIR)/brx/clock_latency_$(corner).txt) \
  signoff/brx.toml signoff/brx.limits.toml flow/sdc/brx_func.sdc flow/scripts/liberty_budgets.py

liberty-budgets: $(BUDGET_INPUTS)
	mkdir -p $(BUDGET_DIR)
	$(BUDGET_CHECK) $(call budget_corners,$(VIEWS_DIR)/brx) > $(BUDGET_DIR)/check.log 2>&1; \
	  status=$$?; cat $(BUDGET_DIR)/check.log; exit $$status

# A copy whose out_valid is 5 ns slower to its output at the slow corner must fail, and on that port.
BUDGET_BAD_PIN = out_valid
liberty-budgets-bad: $(BUDGET_INPUTS) flow/scripts/slow_arc.py
	mkdir -p $(BUDGET_DIR)/bad
	cp $(VIEWS_DIR)/brx/brx_typ.lib $(VIEWS_DIR)/brx/brx_fast.lib $(BUDGET_DIR)/bad/
	python3 -B flow/scripts/slow_arc.py $(VIEWS_DIR)/brx/brx_slow.lib $(BUDGET_BAD_PIN) 5.0 $(BUDGET_DIR)/bad/brx_slow.lib
	if $(BUDGET_CHECK) $(call budget_corners,$(BUDGET_DIR)/bad) > $(BUDGET_DIR)/bad/check.log 2>&1; then \
	  echo "liberty_budgets passed an arc made 5 ns slower"; exit 1; fi
	grep '^FAIL' $(BUDGET_DIR)/bad/check.log
	grep -q '^FAIL out_\* slow setup: $(BUDGET_BAD_PIN) misses its budget' $(BUDGET_DIR)/bad/check.log
