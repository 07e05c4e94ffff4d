include flow/flow.mk
include tb/unit/unit.mk

SIGNOFF_LEVELS = eq_channel brx

.PHONY: ci model-test function-eq_channel function-brx early-eq_channel early-brx

# the test command of continuous integration
ci: model-test unit function-eq_channel function-brx early-eq_channel early-brx \
  check-floorplan-eq_channel check-floorplan-bad-eq_channel

model-test:
	python3 model/test_model.py

# bench, mutants and the lock at each level
function-eq_channel function-brx: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j 4 --out build/ci/function_$*

# constraints of each level: the partition on its placed database, the top on its netlist
early-eq_channel: global_place-eq_channel
	signoff run signoff/eq_channel.toml --early build/eq_channel/global_place.odb -j 4 --out build/ci/early_eq_channel

early-brx: synth-brx
	signoff run signoff/brx.toml --early build/brx/synth.v -j 4 --out build/ci/early_brx
