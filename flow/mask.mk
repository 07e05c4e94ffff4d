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
