FLOW_LEVELS = eq_channel brx
FLOW_STAGES = synth floorplan grid global_place place
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

# The top is built on the partition's final views, or on those of its placement where
# PARTITION_VIEWS = build/eq_channel is given (synthesis and constraint checks without routing).
PARTITION_VIEWS ?= build/eq_channel/final
export PARTITION_VIEWS
PARTITION_READY = $(if $(filter build/eq_channel,$(PARTITION_VIEWS)),abstract-eq_channel,views-eq_channel)

define level_rules
$(foreach stage,$(FLOW_STAGES),
.PHONY: $(stage)-$(1)
$(stage)-$(1): $(if $(filter brx,$(1)),$(PARTITION_READY))
	$$(LEVEL_MAKE) LEVEL=$(1) build/$(1)/$(stage).odb
)

.PHONY: congestion-$(1) check-floorplan-$(1) check-floorplan-bad-$(1)
congestion-$(1): $(if $(filter brx,$(1)),$(PARTITION_READY))
	$$(LEVEL_MAKE) LEVEL=$(1) congestion

check-floorplan-$(1): $(if $(filter brx,$(1)),$(PARTITION_READY))
	$$(LEVEL_MAKE) LEVEL=$(1) check-floorplan

check-floorplan-bad-$(1): $(if $(filter brx,$(1)),$(PARTITION_READY))
	$$(LEVEL_MAKE) LEVEL=$(1) check-floorplan-bad
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: abstract-eq_channel
abstract-eq_channel:
	$(LEVEL_MAKE) LEVEL=eq_channel build/eq_channel/eq_channel.lef

# clock tree, routing and layout; the top's tree and routing read the partition's final views
ROUTE_STAGES = cts route final
define route_rules
$(foreach stage,$(ROUTE_STAGES),
.PHONY: $(stage)-$(1)
$(stage)-$(1): $(if $(filter brx,$(1)),views-eq_channel gds-eq_channel)
	$$(LEVEL_MAKE) LEVEL=$(1) build/$(1)/$(stage).odb
)

.PHONY: gds-$(1)
gds-$(1): $(if $(filter brx,$(1)),views-eq_channel gds-eq_channel)
	$$(LEVEL_MAKE) LEVEL=$(1) build/$(1)/final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

.PHONY: views-eq_channel
views-eq_channel:
	$(LEVEL_MAKE) LEVEL=eq_channel build/eq_channel/final/eq_channel.lef
