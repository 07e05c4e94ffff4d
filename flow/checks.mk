CHECK_DIR = build/clock
STA = sta -no_init -no_splash -exit

# final netlists and parasitics
FLAT_TOP_NETLIST ?= build/brx/final.v
FLAT_PARTITION_NETLIST ?= build/eq_channel/final.v
# parasitics of each corner, CORNER standing for slow or fast
FLAT_TOP_SPEF ?= build/brx/final_CORNER.spef
FLAT_PARTITION_SPEF ?= build/eq_channel/final_CORNER.spef

# cells and SRAMs of each corner
FLAT_CELL_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_LIBS_slow = $(FLAT_CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLAT_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLAT_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(FLAT_CELL_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FLAT_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(FLAT_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# constraints of each mode
FLAT_SDC_func = flow/sdc/brx_func.sdc
FLAT_SDC_shift = flow/sdc/brx_shift.sdc

flat_inputs = FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' \
  FLAT_TOP_SPEF='$(subst CORNER,$(1),$(FLAT_TOP_SPEF))' FLAT_PARTITION_SPEF='$(subst CORNER,$(1),$(FLAT_PARTITION_SPEF))'

# the specification's clock limits in ns, and the fanout above which a clock net counts as
# unbuffered
CLOCK_CORE_LATENCY ?= 5.1
CLOCK_CORE_SKEW ?= 0.6
CLOCK_GATE_ARRIVAL ?= 2.2
CLOCK_GATE_SPREAD ?= 0.15
CLOCK_SIDE_LATENCY ?= 2.7
CLOCK_SIDE_SKEW ?= 0.5
CLOCK_ENABLE_SLACK ?= 0.0
CLOCK_TREE_FANOUT ?= 16

CLOCK_LIMITS = CLOCK_CORE_LATENCY=$(CLOCK_CORE_LATENCY) CLOCK_CORE_SKEW=$(CLOCK_CORE_SKEW) \
  CLOCK_GATE_ARRIVAL=$(CLOCK_GATE_ARRIVAL) CLOCK_GATE_SPREAD=$(CLOCK_GATE_SPREAD) \
  CLOCK_SIDE_LATENCY=$(CLOCK_SIDE_LATENCY) CLOCK_SIDE_SKEW=$(CLOCK_SIDE_SKEW) \
  CLOCK_ENABLE_SLACK=$(CLOCK_ENABLE_SLACK) CLOCK_TREE_FANOUT=$(CLOCK_TREE_FANOUT)

# slack below which an endpoint fails
FLAT_SLACK_LIMIT ?= 0.0

.PHONY: clock-report clock-report-bad flat-timing flat-timing-bad

# clock report and trunk plan at the slow corner in mode func
define clock_report
$(call flat_inputs,slow) FLAT_LIBS='$(FLAT_LIBS_slow)' FLAT_SDC=$(FLAT_SDC_func) CLOCK_PLAN=$(1)/trunk_plan.txt \
  $(CLOCK_LIMITS) $(STA) flow/scripts/clock_report.tcl > $(1)/clock_report.log 2>&1
endef

clock-report:
	mkdir -p $(CHECK_DIR)
	$(call clock_report,$(CHECK_DIR)) || { cat $(CHECK_DIR)/clock_report.log; exit 1; }
	cat $(CHECK_DIR)/clock_report.log

# The placed netlists have no clock tree, so the report must fail on that.
clock-report-bad: FLAT_TOP_NETLIST = $(CHECK_DIR)/brx_place.v
clock-report-bad: FLAT_PARTITION_NETLIST = $(CHECK_DIR)/eq_channel_place.v
clock-report-bad: FLAT_TOP_SPEF =
clock-report-bad: FLAT_PARTITION_SPEF =
clock-report-bad: $(CHECK_DIR)/brx_place.v $(CHECK_DIR)/eq_channel_place.v
	mkdir -p $(CHECK_DIR)/bad
	if $(call clock_report,$(CHECK_DIR)/bad); then echo "clock_report passed netlists without a clock tree"; exit 1; fi
	grep '^FAIL' $(CHECK_DIR)/bad/clock_report.log
	grep -q '^FAIL clk_core: no clock tree' $(CHECK_DIR)/bad/clock_report.log

$(CHECK_DIR)/%_place.v: build/%/place.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {sg13g2_fill_*} $@' | openroad -no_init -no_splash -exit /dev/stdin

# one timing session for each mode and corner, side by side
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

define flat_session
$(call flat_inputs,$(word 2,$(subst _, ,$(2)))) FLAT_LIBS='$(FLAT_LIBS_$(word 2,$(subst _, ,$(2))))' FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$(2)))) \
  FLAT_MODE=$(word 1,$(subst _, ,$(2))) FLAT_CORNER=$(word 2,$(subst _, ,$(2))) FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) \
  FLAT_TABLE=$(1)/flat_timing_$(2).txt FLAT_PATHS=$(1)/flat_paths_$(2).rpt \
  $(STA) flow/scripts/flat_timing.tcl > $(1)/flat_timing_$(2).log 2>&1
endef

flat-timing:
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(CHECK_DIR)/flat_timing_$(session).txt)
	status=0; \
	$(foreach session,$(FLAT_SESSIONS),{ $(call flat_session,$(CHECK_DIR),$(session)); } & pid_$(session)=$$!;) \
	$(foreach session,$(FLAT_SESSIONS),wait $$pid_$(session) || status=1;) \
	for session in $(FLAT_SESSIONS); do \
	  cat $(CHECK_DIR)/flat_timing_$$session.txt 2>/dev/null || echo "$$session: no result, see $(CHECK_DIR)/flat_timing_$$session.log"; \
	  echo; \
	done > $(CHECK_DIR)/flat_timing.txt; \
	cat $(CHECK_DIR)/flat_timing.txt; \
	exit $$status

# With a slack limit of a whole clk_core period every mode fails, so one session must fail on it.
flat-timing-bad: FLAT_SLACK_LIMIT = 8.333
flat-timing-bad:
	mkdir -p $(CHECK_DIR)/bad
	if $(call flat_session,$(CHECK_DIR)/bad,func_slow); then echo "flat_timing passed a slack limit of 8.333 ns"; exit 1; fi
	cat $(CHECK_DIR)/bad/flat_timing_func_slow.txt
	grep -q '^FAIL slack below 8.333 ns' $(CHECK_DIR)/bad/flat_timing_func_slow.txt

# The kit's antenna deck with protection counted only where the metals up to the layer in
# question join a diffusion of over 0.16 um2. Sign-off's antenna check and the kit's deck as
# shipped credit a driver that only a higher metal joins. The deck is changed at run time, not
# copied.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = build/antenna

.PHONY: antenna-strict-eq_channel antenna-strict-brx antenna-strict-bad

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK_DIR)/antenna.drc flow/scripts/antenna_strict.sed
	mkdir -p $(@D)
	sed -f flow/scripts/antenna_strict.sed -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $< > $@.next
	test $$(grep -c '"d" => diode, var =>\|area(d) > 0.16 ? 0 : area\|has_diode'"'"', 0)' $@.next) -eq 3
	mv $@.next $@

# the deck on a level's layout; every marker fails
# the deck on a level's layout; every marker fails, and so does a deck that stops. The deck takes
# its report path from its own folder.
define antenna_strict
rm -f $(ANTENNA_DIR)/$(3).lyrdb $(ANTENNA_DIR)/$(3).txt; \
klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(ANTENNA_DIR)/$(3).lyrdb) > $(ANTENNA_DIR)/$(3).log 2>&1 || \
  { echo "FAIL antenna $(2): the deck stopped (see $(ANTENNA_DIR)/$(3).log)"; exit 1; }; \
python3 -B flow/scripts/antenna_report.py --log $(ANTENNA_DIR)/$(3).log --report $(ANTENNA_DIR)/$(3).lyrdb --level $(2) \
  > $(ANTENNA_DIR)/$(3).txt; status=$$?; cat $(ANTENNA_DIR)/$(3).txt; exit $$status
endef

antenna-strict-eq_channel antenna-strict-brx: antenna-strict-%: $(ANTENNA_DIR)/strict.drc
	$(call antenna_strict,build/$*/final.gds,$*,$*)

# an unprotected gate under a Metal3 plate
antenna-strict-bad: $(ANTENNA_DIR)/strict.drc flow/scripts/antenna_bad_gds.py
	$(PYTHON_EXE) flow/scripts/antenna_bad_gds.py $(ANTENNA_DIR)/bad.gds
	if ($(call antenna_strict,$(ANTENNA_DIR)/bad.gds,antenna_bad,bad)); then \
	  echo "the strict antenna check passed an unprotected gate"; exit 1; fi
	grep -q '^FAIL Ant.b_Metal3: ' $(ANTENNA_DIR)/bad.txt

# Static IR drop of each rail summed over the partition and the top, from the reports of sign-off's
# ir check at each level: the top feeds each partition at its supply pins, so the drops add, and the
# specification's limit is 3 % a rail in total.
IR_SUM_LIMIT ?= 3.0
IR_SUM_REPORTS = build/signoff/eq_channel/report.json build/signoff/brx/report.json

.PHONY: ir-sum ir-sum-bad
ir-sum:
	python3 -B flow/scripts/ir_sum.py --limit $(IR_SUM_LIMIT) $(IR_SUM_REPORTS)

# The partition's report with its VDD drop raised to 2.99 % must fail on the sum.
ir-sum-bad: $(IR_SUM_REPORTS)
	mkdir -p build/ir_sum
	python3 -c 'import json, re, sys; r = json.load(open(sys.argv[1])); \
	  items = [i for i in r["checks"]["ir"]["items"] if i["name"] == "drop/VDD"]; assert items, "no drop/VDD"; \
	  items[0]["text"] = re.sub(r"^[0-9.]+ %", "2.99 %", items[0]["text"]); \
	  json.dump(r, open(sys.argv[2], "w"))' build/signoff/eq_channel/report.json build/ir_sum/eq_channel_spoiled.json
	if python3 -B flow/scripts/ir_sum.py --limit $(IR_SUM_LIMIT) build/ir_sum/eq_channel_spoiled.json \
	  build/signoff/brx/report.json > build/ir_sum/bad.log; then \
	  cat build/ir_sum/bad.log; echo "ir_sum passed a partition VDD drop of 2.99 %"; exit 1; fi
	cat build/ir_sum/bad.log
	grep -q '^VDD .* FAIL$$' build/ir_sum/bad.log

# routed layers, length and extracted capacitance of the clk_core trunk nets, a report only
.PHONY: trunk-wires
trunk-wires: build/brx/final.odb build/brx/final.spef flow/scripts/trunk_wires.tcl
	mkdir -p $(CHECK_DIR)
	TRUNK_DB=build/brx/final.odb TRUNK_SPEF=build/brx/final.spef TRUNK_REPORT=$(CHECK_DIR)/trunk_wires.txt \
	  openroad -no_init -no_splash -exit flow/scripts/trunk_wires.tcl > $(CHECK_DIR)/trunk_wires.log 2>&1 \
	  || { cat $(CHECK_DIR)/trunk_wires.log; exit 1; }
	cat $(CHECK_DIR)/trunk_wires.txt
