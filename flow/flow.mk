FLOW_LEVELS = eq_channel brx
FLOW_STAGES = synth floorplan grid global_place place
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

define level_rules
$(foreach stage,$(FLOW_STAGES),
.PHONY: $(stage)-$(1)
$(stage)-$(1): $(if $(filter brx,$(1)),abstract-eq_channel)
	$$(LEVEL_MAKE) LEVEL=$(1) build/$(1)/$(stage).odb
)

.PHONY: congestion-$(1) check-floorplan-$(1) check-floorplan-bad-$(1)
congestion-$(1): $(if $(filter brx,$(1)),abstract-eq_channel)
	$$(LEVEL_MAKE) LEVEL=$(1) congestion

check-floorplan-$(1): $(if $(filter brx,$(1)),abstract-eq_channel)
	$$(LEVEL_MAKE) LEVEL=$(1) check-floorplan

check-floorplan-bad-$(1): $(if $(filter brx,$(1)),abstract-eq_channel)
	$$(LEVEL_MAKE) LEVEL=$(1) check-floorplan-bad
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: abstract-eq_channel
abstract-eq_channel:
	$(LEVEL_MAKE) LEVEL=eq_channel build/eq_channel/eq_channel.lef
