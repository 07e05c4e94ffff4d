include flow/flow.mk
include tb/unit/unit.mk
include tb/scan/scan.mk
include tb/reset/reset.mk
include flow/checks.mk
include tb/power/power.mk
include flow/views.mk
include flow/mask.mk
include tb/mask/mask.mk
include flow/signoff.mk
include flow/mask_checks.mk

SIGNOFF_LEVELS = eq_channel brx brx_mask

.PHONY: ci model-test function-eq_channel function-brx early-eq_channel early-brx

# the test command of continuous integration
ci: model-test unit function-eq_channel function-brx early-eq_channel early-brx \
  check-floorplan-eq_channel check-floorplan-bad-eq_channel scan-placed-eq_channel reset-synth \
  function-brx_mask function-brx_mask-release11

# CI does not route, so the partition's chains are shifted in its placed netlist
.PHONY: scan-placed-eq_channel
scan-placed-eq_channel: place-eq_channel
	$(MAKE) --no-print-directory SCAN_STAGE=place scan-shift-eq_channel scan-shift-bad

# CI does not route the partition, so the top is synthesized on the views of its placement
SYNTH_TOP_PLACED = $(MAKE) --no-print-directory PARTITION_VIEWS=build/eq_channel synth-brx

# the four-state reset run on the synthesized netlists, and its spoiled stimulus
.PHONY: reset-synth
reset-synth: synth-eq_channel
	$(SYNTH_TOP_PLACED)
	$(MAKE) --no-print-directory RESET_STAGE=synth reset-four-state reset-four-state-bad

model-test:
	python3 model/test_model.py

# bench, coverage, mutants and the lock at each level
function-eq_channel function-brx: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function_$*

# the channel mask's bench on the patched copy, and release 1.1's bench on the same RTL
.PHONY: function-brx_mask function-brx_mask-release11
function-brx_mask: mask-sources
	signoff run signoff/brx_mask.toml --only lock,design,bench -j 4 --out build/ci/function_brx_mask

function-brx_mask-release11: mask-sources
	signoff run signoff/brx_mask.toml -D bench=_release11 --only design,bench -j 4 --out build/ci/function_brx_mask_release11

# constraints of each level: the partition on its placed database, the top on its netlist
early-eq_channel: global_place-eq_channel
	signoff run signoff/eq_channel.toml --early build/eq_channel/global_place.odb -j 4 --out build/ci/early_eq_channel

# CI does not route, so the top's early check reads the partition's views from its placement in a
# copy of the configuration
early-brx:
	$(SYNTH_TOP_PLACED)
	mkdir -p build/ci
	sed -e 's#build/eq_channel/final/#build/eq_channel/#g' -e '/^gds = "build\/eq_channel/d' signoff/brx.toml > build/ci/brx_placed_views.toml
	signoff run build/ci/brx_placed_views.toml --early build/brx/synth.v -j 4 --out build/ci/early_brx

# wire values fitted to a level's routed wires, and the top's estimates against its extraction
WIRES_MAKE = $(MAKE) --no-print-directory -f flow/level.mk -f flow/wires.mk
.PHONY: fit-rc-eq_channel fit-rc-brx wire-compare-brx
fit-rc-eq_channel fit-rc-brx: fit-rc-%:
	$(WIRES_MAKE) LEVEL=$* fit-rc

wire-compare-brx:
	$(WIRES_MAKE) LEVEL=brx wire-compare
