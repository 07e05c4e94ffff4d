SIGNOFF_FLAGS = -j 4 $(if $(RECORD),--record) $(if $(RELEASE),--release)
# sign-off compares a release's figures with the record and so refuses to write the record in the
# same run: record first (RECORD=1), then release (RELEASE=1)
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD=1 and RELEASE=1 cannot be given together: signoff writes the record in a run of its own)
endif

SIGNOFF_BUILD = gds-eq_channel views-eq_channel gds-brx gds-brx_mask
# The steps after the build, in three waves. The steps of a group run one after another; the groups
# of the middle wave run side by side, each into its own log, since each reads only what the first
# wave and the build wrote. The top's sign-off reads the partition's run, ir-sum reads every
# level's report, and mask-checks shares idle-power's simulators, so those come first or last.
SIGNOFF_FIRST = handoff-eq_channel handoff-brx view-sdc-check view-sdc-check-bad liberty-budgets liberty-budgets-bad \
  signoff-eq_channel
SIGNOFF_GROUP_brx = signoff-brx
SIGNOFF_GROUP_brx_mask = handoff-brx_mask signoff-brx_mask signoff-brx_mask-release11
SIGNOFF_GROUP_checks = check-floorplan-eq_channel check-floorplan-bad-eq_channel check-floorplan-brx \
  check-floorplan-bad-brx scan-shift-eq_channel scan-shift-brx scan-shift-bad reset-four-state reset-four-state-bad \
  clock-report clock-report-bad flat-timing flat-timing-bad idle-power idle-power-bad utilization utilization-bad
SIGNOFF_GROUPS = brx brx_mask checks
SIGNOFF_LAST = mask-checks ir-sum ir-sum-bad
SIGNOFF_STEPS = $(SIGNOFF_FIRST) $(foreach group,$(SIGNOFF_GROUPS),$(SIGNOFF_GROUP_$(group))) $(SIGNOFF_LAST)
# the strict antenna deck reads only the layouts and takes about 45 minutes, so it runs beside the rest
SIGNOFF_LAYOUT_STEPS = antenna-strict-eq_channel antenna-strict-brx antenna-strict-bad
SIGNOFF_STEP = $(MAKE) --no-print-directory HANDOFF_BUILT=1 RESET_STAGE=final

.PHONY: signoff signoff-eq_channel signoff-brx signoff-brx_mask signoff-brx_mask-release11

# Both levels from this checkout to GDS, the top's ECO included, then every check. It takes hours,
# so CI never runs it. A failed build stops it; after that every step runs even when one before it
# failed, so that one run lists all that is left to do. Each step's start, end and verdict go to
# build/signoff/steps.txt.
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	mkdir -p build/antenna build/signoff/steps
	rm -f build/signoff/steps.txt build/signoff/steps/*.out
	step() { start=$$(date -u +%T); status=pass; $(SIGNOFF_STEP) $$1 || status=FAIL; \
	  echo "$$1 $$start $$(date -u +%T) $$status" >> build/signoff/steps.txt; [ $$status = pass ]; }; \
	( for step in $(SIGNOFF_LAYOUT_STEPS); do \
	    $(MAKE) --no-print-directory $$step > build/antenna/$$step.out 2>&1 || echo $$step; \
	  done > build/antenna/failed.txt ) & layout=$$!; \
	failed=; \
	for s in $(SIGNOFF_FIRST); do step $$s || failed="$$failed $$s"; done; \
	groups=; \
	$(foreach group,$(SIGNOFF_GROUPS),( for s in $(SIGNOFF_GROUP_$(group)); do \
	    step $$s > build/signoff/steps/$$s.out 2>&1 || echo $$s; done > build/signoff/steps/$(group).failed ) & \
	  groups="$$groups $$!";) \
	for group in $$groups; do wait $$group; done; \
	for group in $(SIGNOFF_GROUPS); do \
	  failed="$$failed $$(cat build/signoff/steps/$$group.failed)"; \
	done; \
	for s in $(foreach group,$(SIGNOFF_GROUPS),$(SIGNOFF_GROUP_$(group))); do cat build/signoff/steps/$$s.out; done; \
	for s in $(SIGNOFF_LAST); do step $$s || failed="$$failed $$s"; done; \
	wait $$layout; \
	for step in $(SIGNOFF_LAYOUT_STEPS); do cat build/antenna/$$step.out; done; \
	failed="$$failed $$(cat build/antenna/failed.txt)"; failed=$$(echo $$failed); \
	echo; cat build/signoff/steps.txt; echo; \
	for level in $(SIGNOFF_LEVELS); do \
	  printf '%-12s %s\n' $$level "$$(tail -1 build/signoff/$$level.log 2>/dev/null || echo 'no verdict')"; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off, failed: $$failed"; exit 1; fi; \
	echo "signed off: SIGNOFF PASS at every level and every own check passes"

# the partition first, since the top's levels check reads its run
signoff-eq_channel signoff-brx signoff-brx_mask: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$*.log
	tail -1 build/signoff/$*.log | grep -q '^SIGNOFF PASS'

# release 1.1's bench, unchanged, on the patched RTL and through gate simulation on the ECO's netlist;
# a part of the checks, so never --release (refused with --only) nor --record (the rows are the ECO's)
signoff-brx_mask-release11:
	mkdir -p build/signoff
	signoff run signoff/brx_mask.toml -D bench=_release11 --only design,bench,gatesim -j 4 \
	  --out build/signoff/brx_mask_release11 2>&1 | tee build/signoff/brx_mask_release11.log
	tail -1 build/signoff/brx_mask_release11.log | grep -q '^SIGNOFF PARTIAL'
