# own checks on the channel-mask ECO top, whose partition is release 1.1's
MASK_CHECKS = build/maskchecks
MASK_CHECK_TOP ?= build/brx_mask
MASK_CHECK_VIEWS ?= build/views/brx_mask
MASK_CHECK_MODEL ?= brx_mask
MASK_CHECK_CONFIG ?= signoff/brx_mask.toml
MASK_CHECK_REPORT ?= build/signoff/brx_mask/report.json
MASK_CHECK_PARTITION = build/eq_channel

# The checks take every input as it stands: -o keeps make from rebuilding any of them, and a
# missing one fails the check before it starts.
MASK_CHECK_FILES = $(addprefix $(MASK_CHECK_TOP)/,final.odb final.v final.spef final_slow.spef final_fast.spef \
    final.gds scan_chains.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(MASK_CHECK_VIEWS)/$(MASK_CHECK_MODEL)_$(corner).lib \
    $(MASK_CHECK_VIEWS)/clock_latency_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(MASK_CHECK_VIEWS)/$(MASK_CHECK_MODEL)_$(mode).sdc) \
  $(addprefix $(MASK_CHECK_PARTITION)/,final.odb final.v final.spef final_slow.spef final_fast.spef scan_chains.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(MASK_CHECK_PARTITION)/final/eq_channel_$(corner).lib) \
  $(MASK_SOURCES)/.done $(MASK)/src.hash
MASK_CHECK_HOLD = $(addprefix -o ,$(MASK_CHECK_FILES))
MASK_CHECK_MAKE = $(MAKE) --no-print-directory $(MASK_CHECK_HOLD)

# checks in their order; each has its inputs, its command and a folder $(MASK_CHECKS)/NAME
MASK_CHECK_LIST = scan-shift reset-four-state check-floorplan liberty-budgets view-sdc-check ir-sum clock-report \
  flat-timing idle-power mask-power
MASK_CHECK_LAYOUT = antenna-strict

# The ECO stitches each mask register into the clk_core chain of its nearest register: three into
# chain 20 and one into chain 19, as chain:added; every other chain keeps its length.
MASK_CHAIN_PLAN = 19:1 20:3
MASK_CHAIN_BEFORE = build/brx/scan_chains.txt
MASK_INPUTS_scan-shift = $(MASK_CHECK_TOP)/final.v $(MASK_CHECK_TOP)/scan_chains.txt $(MASK_CHAIN_BEFORE) \
  $(MASK_CHECK_PARTITION)/final.v $(MASK_CHECK_PARTITION)/scan_chains.txt
MASK_COMMAND_scan-shift = \
  awk -v plan='$(MASK_CHAIN_PLAN)' 'BEGIN {count = split(plan, items, " "); \
      for (item = 1; item <= count; item++) {split(items[item], part, ":"); planned[part[1]] = part[2]}} \
    NR == FNR {before[$$1]++; next} {after[$$1]++} \
    END {for (chain = 0; chain < 64; chain++) {if (!(chain in before) && !(chain in after)) continue; \
      change = after[chain] - before[chain]; wanted = (chain in planned) ? planned[chain] : 0; failed += change != wanted; \
      printf "chain %d: %d flops, %d before the ECO, %+d, %s\n", chain, after[chain], before[chain], change, \
        change == wanted ? "as planned" : "FAIL, " wanted " planned"} exit (failed > 0)}' \
    $(MASK_CHAIN_BEFORE) $(MASK_CHECK_TOP)/scan_chains.txt && \
  $(MASK_CHECK_MAKE) SCAN_DIR=$(MASK_CHECKS)/scan-shift SCAN_NETLIST_brx=$(MASK_CHECK_TOP)/final.v \
    SCAN_CHAINS_brx=$(MASK_CHECK_TOP)/scan_chains.txt scan-shift-brx

MASK_INPUTS_reset-four-state = $(MASK_CHECK_TOP)/final.v $(MASK_CHECK_PARTITION)/final.v
MASK_COMMAND_reset-four-state = $(MASK_CHECK_MAKE) RESET_DIR=$(MASK_CHECKS)/reset-four-state RESET_STAGE=final \
  RESET_TOP_NETLIST=$(MASK_CHECK_TOP)/final.v RESET_CHANNEL_NETLIST=$(MASK_CHECK_PARTITION)/final.v reset-four-state

MASK_INPUTS_check-floorplan = $(MASK_CHECK_TOP)/final.odb
MASK_COMMAND_check-floorplan = $(LEVEL_MAKE) $(MASK_CHECK_HOLD) LEVEL=brx FLOORPLAN_DB=$(MASK_CHECK_TOP)/final.odb \
  check-floorplan

MASK_INPUTS_liberty-budgets = $(filter $(MASK_CHECK_VIEWS)/%.lib $(MASK_CHECK_VIEWS)/%.txt,$(MASK_CHECK_FILES)) \
  $(MASK_CHECK_CONFIG)
MASK_COMMAND_liberty-budgets = $(MASK_CHECK_MAKE) BUDGET_DIR=$(MASK_CHECKS)/liberty-budgets \
  BUDGET_CONFIG=$(MASK_CHECK_CONFIG) BUDGET_VIEWS=$(MASK_CHECK_VIEWS) BUDGET_MODEL=$(MASK_CHECK_MODEL) liberty-budgets

# each SDC view read alone against the ECO's netlist
MASK_INPUTS_view-sdc-check = $(filter %.sdc,$(MASK_CHECK_FILES)) $(MASK_CHECK_TOP)/final.v
mask-check-view-sdc-check: VIEW_CHECK_NETLIST_brx = $(MASK_CHECK_TOP)/final.v
MASK_COMMAND_view-sdc-check = status=0; \
  $(foreach mode,$(VIEW_MODES),$(call view_sdc_check,brx,$(mode),$(MASK_CHECK_VIEWS)/$(MASK_CHECK_MODEL)_$(mode).sdc,$(MASK_CHECKS)/view-sdc-check) || status=1;) \
  exit $$status

# sign-off's ir reports of the partition and of the ECO top
MASK_INPUTS_ir-sum = build/signoff/eq_channel/report.json $(MASK_CHECK_REPORT)
MASK_COMMAND_ir-sum = $(MASK_CHECK_MAKE) IR_SUM_REPORTS='$(MASK_INPUTS_ir-sum)' ir-sum

MASK_FLAT = FLAT_TOP_NETLIST=$(MASK_CHECK_TOP)/final.v FLAT_TOP_SPEF=$(MASK_CHECK_TOP)/final_CORNER.spef \
  FLAT_PARTITION_NETLIST=$(MASK_CHECK_PARTITION)/final.v FLAT_PARTITION_SPEF=$(MASK_CHECK_PARTITION)/final_CORNER.spef
MASK_INPUTS_clock-report = $(MASK_CHECK_TOP)/final.v $(MASK_CHECK_TOP)/final_slow.spef $(MASK_CHECK_PARTITION)/final.v \
  $(MASK_CHECK_PARTITION)/final_slow.spef
MASK_COMMAND_clock-report = $(MASK_CHECK_MAKE) CHECK_DIR=$(MASK_CHECKS)/clock-report $(MASK_FLAT) clock-report
MASK_INPUTS_flat-timing = $(MASK_INPUTS_clock-report) $(MASK_CHECK_TOP)/final_fast.spef \
  $(MASK_CHECK_PARTITION)/final_fast.spef
MASK_COMMAND_flat-timing = $(MASK_CHECK_MAKE) CHECK_DIR=$(MASK_CHECKS)/flat-timing $(MASK_FLAT) flat-timing

# Power runs on the ECO's netlist, database and typical parasitics, with the patched RTL and bench;
# mask-power shares its simulators with idle-power.
MASK_POWER_VARIABLES = POWER_DIR=$(MASK_CHECKS)/idle-power POWER_STAGE=final POWER_TOP_NETLIST=$(MASK_CHECK_TOP)/final.v \
  POWER_TOP_DB=$(MASK_CHECK_TOP)/final.odb POWER_TOP_SPEF=$(MASK_CHECK_TOP)/final.spef POWER_RTL='$(MASK_RTL)' \
  POWER_BENCH='$(MASK_SOURCES)/tb/brx_tb.sv tb/power/power_tb.sv'
MASK_INPUTS_idle-power = $(MASK_SOURCES)/.done $(MASK_CHECK_TOP)/final.v $(MASK_CHECK_TOP)/final.odb \
  $(MASK_CHECK_TOP)/final.spef $(MASK_CHECK_PARTITION)/final.v $(MASK_CHECK_PARTITION)/final.odb \
  $(MASK_CHECK_PARTITION)/final.spef $(MASK_CHECK_PARTITION)/final/eq_channel_typ.lib
MASK_COMMAND_idle-power = $(MASK_CHECK_MAKE) $(MASK_POWER_VARIABLES) idle-power

MASK_INPUTS_mask-power = $(MASK_INPUTS_idle-power)
MASK_COMMAND_mask-power = $(MASK_CHECK_MAKE) $(MASK_POWER_VARIABLES) mask-power-measure

MASK_INPUTS_antenna-strict = $(MASK_CHECK_TOP)/final.gds
MASK_COMMAND_antenna-strict = $(MASK_CHECK_MAKE) ANTENNA_DIR=$(MASK_CHECKS)/antenna-strict mask-antenna-strict

.PHONY: mask-checks mask-power mask-power-bad mask-power-measure mask-power-spoiled mask-antenna-strict

# one check into its folder, with its verdict and time on one line
mask-check-%:
	@mkdir -p $(MASK_CHECKS)/$*
	@$(if $(MASK_COMMAND_$*),true,echo "FAIL $*: no such check on the ECO top"; exit 1)
	@start=$$(date +%s); status=0; log=$(MASK_CHECKS)/$*/output.log; \
	for file in $(MASK_INPUTS_$*); do \
	  test -r $$file || { echo "FAIL $*: cannot read $$file"; status=1; }; \
	done > $$log; \
	if [ $$status -eq 0 ]; then ( $(MASK_COMMAND_$*) ) >> $$log 2>&1 || status=1; fi; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	detail=$$(grep -m 1 '^FAIL' $$log || true); \
	printf '%s %-17s %6d s  %s%s\n' $$verdict $* $$(( $$(date +%s) - start )) $$log "$${detail:+  ($$detail)}" \
	  > $(MASK_CHECKS)/$*/result.txt; \
	cat $(MASK_CHECKS)/$*/result.txt; \
	exit $$status

# every check; the antenna deck reads only the layout and runs beside the rest
mask-checks:
	mkdir -p $(MASK_CHECKS)
	rm -f $(foreach check,$(MASK_CHECK_LIST) $(MASK_CHECK_LAYOUT),$(MASK_CHECKS)/$(check)/result.txt)
	( for check in $(MASK_CHECK_LAYOUT); do $(MAKE) --no-print-directory mask-check-$$check; done ) & layout=$$!; \
	for check in $(MASK_CHECK_LIST); do $(MAKE) --no-print-directory mask-check-$$check; done; \
	wait $$layout; \
	echo; echo "own checks on $(MASK_CHECK_TOP):"; failed=0; \
	for check in $(MASK_CHECK_LIST) $(MASK_CHECK_LAYOUT); do \
	  cat $(MASK_CHECKS)/$$check/result.txt 2>/dev/null || echo "FAIL $$check: no result"; \
	  grep -q '^PASS' $(MASK_CHECKS)/$$check/result.txt 2>/dev/null || failed=1; \
	done; \
	exit $$failed

# the strict antenna deck on the ECO's layout, whose cell is brx
mask-antenna-strict: $(ANTENNA_DIR)/strict.drc
	$(call antenna_strict,$(MASK_CHECK_TOP)/final.gds,brx,$(notdir $(MASK_CHECK_TOP)))

# Sustained workload with channel 3 masked against the same workload unmasked, on the ECO's
# netlist at the typical corner. The unmasked run is idle-power's load window; the masked run
# gives the patched bench +mask, which writes CHANNEL_MASK before the configuration.
MASK_POWER_MASK = 0x8
MASK_POWER_PARTITION = u_channel3
MASK_POWER_DIR = $(MASK_CHECKS)/mask-power
MASK_POWER_WINDOWS = $(MASK_POWER_DIR)/masked/windows.txt

mask-power:
	@$(MAKE) --no-print-directory mask-check-mask-power; status=$$?; \
	  grep '^mask_power\|^FAIL\|^PASS' $(MASK_POWER_DIR)/output.log; exit $$status

$(MASK_POWER_WINDOWS): $(POWER_RTL_SIM) $(POWER_GATE_SIM) tb/power/windows.py tb/power/saif_window.py
	POWER_PLUSARGS=+mask=$$(($(MASK_POWER_MASK))) python3 -B tb/power/windows.py $(POWER_RTL_SIM) $(POWER_GATE_SIM) \
	  $(@D) $(POWER_PARTITIONS)

MASK_POWER_MEASURE = PLATFORM_DIR=$(POWER_PLATFORM) POWER_TOP_LIBS='$(POWER_TOP_LIBS)' \
  POWER_PARTITION_LIBS='$(POWER_PARTITION_LIBS)' POWER_TOP_SDC=flow/sdc/brx_func.sdc \
  POWER_PARTITION_SDC=flow/sdc/eq_channel_func.sdc python3 -B flow/scripts/mask_power.py --run '$(RUN)' \
  --mask $(MASK_POWER_MASK) --top-db $(POWER_TOP_DB) --top-spef $(POWER_TOP_SPEF) \
  --partition-db $(POWER_PARTITION_DB) --partition-spef $(POWER_PARTITION_SPEF)

mask-power-measure: $(POWER_WINDOWS) $(MASK_POWER_WINDOWS) flow/scripts/mask_power.py flow/scripts/idle_power.tcl
	$(MASK_POWER_MEASURE) --unmasked $(dir $(POWER_WINDOWS)) --masked $(dir $(MASK_POWER_WINDOWS)) \
	  --reports $(MASK_POWER_DIR)/reports $(POWER_PARTITIONS)

# The masked run with the masked partition's trace taken from the unmasked run, as if its gate had
# stayed open, must fail on that partition's clock and on nothing else.
mask-power-bad:
	$(MASK_CHECK_MAKE) $(MASK_POWER_VARIABLES) mask-power-spoiled

mask-power-spoiled: $(POWER_WINDOWS) $(MASK_POWER_WINDOWS) flow/scripts/mask_power.py flow/scripts/idle_power.tcl
	rm -rf $(MASK_POWER_DIR)/bad && mkdir -p $(MASK_POWER_DIR)/bad
	cp -r $(dir $(MASK_POWER_WINDOWS)) $(MASK_POWER_DIR)/bad/windows
	cp $(dir $(POWER_WINDOWS))load/$(MASK_POWER_PARTITION).saif $(MASK_POWER_DIR)/bad/windows/load/
	if $(MASK_POWER_MEASURE) --unmasked $(dir $(POWER_WINDOWS)) --masked $(MASK_POWER_DIR)/bad/windows \
	  --reports $(MASK_POWER_DIR)/bad/reports $(POWER_PARTITIONS) > $(MASK_POWER_DIR)/bad/check.log 2>&1; then \
	  cat $(MASK_POWER_DIR)/bad/check.log; echo "mask_power passed a masked partition whose clock runs"; exit 1; fi
	grep '^FAIL' $(MASK_POWER_DIR)/bad/check.log
	grep -q '^FAIL $(MASK_POWER_PARTITION): clock running under mask $(MASK_POWER_MASK) ' $(MASK_POWER_DIR)/bad/check.log
	test $$(grep -c '^FAIL' $(MASK_POWER_DIR)/bad/check.log) -eq 2 || \
	  { echo "mask_power failed the spoiled run on more than the masked partition's clock"; exit 1; }
