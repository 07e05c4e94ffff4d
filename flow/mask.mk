# The channel mask of release 1.2, an ECO on release 1.1's routed top. The committed rtl/, model/,
# tb/ and tests/ stay release 1.1's; the patches in eco/ are applied to a copy of them.
MASK = build/brx_mask
MASK_SOURCES = $(MASK)/src
MASK_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
MASK_TREES = rtl model tb tests

# a stamp is rewritten only when the content of its inputs changes
define mask_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE mask-sources synth-brx_mask
FORCE:

# patched copy, made again whenever a patch or a copied file changes
$(MASK)/src.hash: $(MASK_PATCHES) $(shell git ls-files $(MASK_TREES) 2>/dev/null) FORCE
	$(mask_stamp)

$(MASK_SOURCES)/.done: $(MASK)/src.hash
	rm -rf $(MASK_SOURCES)
	mkdir -p $(MASK_SOURCES)
	git ls-files -z $(MASK_TREES) | xargs -0 cp --parents -t $(MASK_SOURCES)
	for patch in $(MASK_PATCHES); do \
	  patch -p1 -s -d $(MASK_SOURCES) < $$patch || exit 1; \
	done
	touch $@

mask-sources: $(MASK_SOURCES)/.done

# The patched RTL synthesized as the top is, for sign-off's equivalence with the ECO's netlist.
# Only the sources and the build folder differ from the top's synthesis.
MASK_RTL = $(patsubst rtl/%,$(MASK_SOURCES)/rtl/%,$(shell python3 -c 'import json; print(*json.load(open("designs/brx.json"))["files"])'))
MASK_SYNTH_FILES = $(filter-out $(patsubst rtl/%,$(MASK_SOURCES)/rtl/%,$(filter-out rtl/brx_pkg.sv, \
  $(shell python3 -c 'import json; print(*json.load(open("designs/eq_channel.json"))["files"])'))),$(MASK_RTL))

synth-brx_mask: mask-sources views-eq_channel
	$(LEVEL_MAKE) LEVEL=brx BUILD_DIR=$(MASK) VERILOG_FILES='$(MASK_SYNTH_FILES)' $(MASK)/synth.odb

# the ECO's stages, read with level.mk on their own folder
MASK_MAKE = $(MAKE) --no-print-directory -f flow/level.mk -f flow/mask_stages.mk LEVEL=brx BUILD_DIR=$(MASK) \
  ANTENNA_INPUT=$(MASK)/mask.odb
.PHONY: eco-brx_mask gds-brx_mask views-brx_mask handoff-brx_mask views-commit-brx_mask

eco-brx_mask: gds-brx synth-brx_mask
	$(MASK_MAKE) $(MASK)/final.odb

gds-brx_mask: eco-brx_mask
	$(MASK_MAKE) $(MASK)/final.gds

# Views of the ECO top, written as the top's are, under the name brx_mask; the cell in them is brx.
$(MASK)/final/brx.lef: $(MASK)/final.odb $(foreach corner,$(VIEW_CORNERS),$(call view_spef,brx_mask,$(corner)) \
  $(VIEW_LIBS_$(corner))) flow/sdc/brx_func.sdc flow/scripts/abstract_brx.tcl flow/scripts/antenna_pins.py
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs='$(VIEW_LIBS_slow)';; typ) libs='$(VIEW_LIBS_typ)';; fast) libs='$(VIEW_LIBS_fast)';; esac; \
	  BUILD_DIR=$(MASK) PLATFORM_DIR=$(VIEW_PLATFORM) FUNC_SDC=flow/sdc/brx_func.sdc ABSTRACT_DIR=$(@D) \
	    ABSTRACT_CORNER=$$corner LIB_FILES="$$libs" openroad -no_init -threads $(VIEWS_THREADS) -exit \
	    flow/scripts/abstract_brx.tcl > $(@D)/abstract_$$corner.log 2>&1 || { rm -f $@; tail -5 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	openroad -no_init -exit -python flow/scripts/antenna_pins.py $(MASK)/final.odb $@ > $(@D)/antenna_pins.log 2>&1 \
	  || { rm -f $@; cat $(@D)/antenna_pins.log; exit 1; }
	grep '^antenna values' $(@D)/antenna_pins.log

$(MASK)/final/brx_%.lib $(MASK)/final/clock_latency_%.txt: $(MASK)/final/brx.lef ;

define mask_view_sdc
$(MASK)/final/brx_$(1).sdc: $(MASK)/final.v $(foreach corner,$(VIEW_CORNERS),$(call view_spef,brx_mask,$(corner)) \
  $(VIEW_CELLS_$(corner)) $(VIEW_MACROS_brx_$(corner))) flow/sdc/brx_$(1).sdc flow/scripts/view_sdc.tcl
	mkdir -p $$(@D) $(VIEW_SDC_DIR)
	VIEW_DESIGN=brx VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_NETLIST=$(MASK)/final.v VIEW_FLOW_SDC=flow/sdc/brx_$(1).sdc \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_CELLS_$(corner)='$(VIEW_CELLS_$(corner))' \
	    VIEW_MACROS_$(corner)='$(VIEW_MACROS_brx_$(corner))' VIEW_SPEF_$(corner)=$(call view_spef,brx_mask,$(corner))) \
	  VIEW_SDC=$$@ $(STA) flow/scripts/view_sdc.tcl > $(VIEW_SDC_DIR)/brx_mask_$(1).log 2>&1 \
	  || { rm -f $$@; cat $(VIEW_SDC_DIR)/brx_mask_$(1).log; exit 1; }
	cat $(VIEW_SDC_DIR)/brx_mask_$(1).log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mask_view_sdc,$(mode))))

MASK_VIEW_SOURCES = brx_mask.gds:$(MASK)/final.gds brx_mask.v:$(MASK)/final.v brx_mask.lef:$(MASK)/final/brx.lef \
  $(foreach corner,$(VIEW_CORNERS),brx_mask_$(corner).lib:$(MASK)/final/brx_$(corner).lib \
    brx_mask_$(corner).spef:$(call view_spef,brx_mask,$(corner)) clock_latency_$(corner).txt:$(MASK)/final/clock_latency_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),brx_mask_$(mode).sdc:$(MASK)/final/brx_$(mode).sdc)
$(foreach pair,$(MASK_VIEW_SOURCES),$(eval $(call view_copy,brx_mask,$(pair))))
MASK_VIEW_FILES = $(foreach pair,$(MASK_VIEW_SOURCES),$(VIEWS_DIR)/brx_mask/$(firstword $(subst :, ,$(pair))))

views-brx_mask: $(if $(HANDOFF_BUILT),,gds-brx_mask)
	$(MAKE) --no-print-directory $(MASK)/final/brx.lef

handoff-brx_mask: views-brx_mask
	$(MAKE) --no-print-directory $(MASK_VIEW_FILES)
	python3 flow/scripts/manifest.py --level brx_mask --run '$(or $(RUN_brx_mask),$(RUN))' --commit='$(VIEWS_COMMIT)' \
	  --out $(VIEWS_DIR)/brx_mask/MANIFEST.txt $(MASK_VIEW_FILES)

views-commit-brx_mask:
	test -f $(VIEWS_DIR)/brx_mask/MANIFEST.txt || { echo "no hand-off views of brx_mask: make handoff-brx_mask"; exit 1; }
	mkdir -p views/brx_mask
	rm -f views/brx_mask/*.lef views/brx_mask/*.lib views/brx_mask/*.sdc
	cp $(VIEWS_DIR)/brx_mask/*.lef $(VIEWS_DIR)/brx_mask/*.lib $(VIEWS_DIR)/brx_mask/*.sdc $(VIEWS_DIR)/brx_mask/MANIFEST.txt views/brx_mask/
	sed -n '1,3p' $(VIEWS_DIR)/brx_mask/MANIFEST.txt
