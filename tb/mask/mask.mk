MASK_VERIF = build/verif
MASK_FORCED_SOURCES ?= $(MASK_SOURCES)
MASK_FORCED_NETLIST ?=

.PHONY: mask-cases-check mask-cases-check-bad mask-stuck-forced mask-stuck-forced-bad

# the patched copy, unless another one is named
ifeq ($(MASK_FORCED_SOURCES),$(MASK_SOURCES))
MASK_COPY = $(MASK_SOURCES)/.done
endif

# case files of the mask runs, written again by the patched generator
MASK_CASES = mask_stuck mask_writes
MASK_CASES_OUT = $(MASK_VERIF)/cases

mask-cases-check: $(MASK_COPY)
	rm -rf $(MASK_CASES_OUT)
	python3 -B $(MASK_FORCED_SOURCES)/model/gen_cases.py --out $(MASK_CASES_OUT) $(MASK_CASES)
	$(foreach case,$(MASK_CASES),diff -r $(MASK_CASES_OUT)/$(case) tests/cases/$(case) &&) true

# one changed digit in a copy of the committed files must fail the comparison
mask-cases-check-bad: $(MASK_COPY)
	rm -rf $(MASK_CASES_OUT)/bad
	mkdir -p $(MASK_CASES_OUT)/bad
	python3 -B $(MASK_FORCED_SOURCES)/model/gen_cases.py --out $(MASK_CASES_OUT)/bad/generated mask_stuck
	cp -r tests/cases/mask_stuck $(MASK_CASES_OUT)/bad/committed
	sed -i '3y/0123456789abcdef/123456789abcdef0/' $(MASK_CASES_OUT)/bad/committed/soft.hex
	if diff -r -q $(MASK_CASES_OUT)/bad/generated/mask_stuck $(MASK_CASES_OUT)/bad/committed; then \
	  echo "the case comparison passed a changed soft word"; exit 1; fi

# forced bench, on the patched RTL or, with MASK_FORCED_NETLIST, on a netlist of the top with the
# partitions as their RTL
MASK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MASK_MODELS = $(POWER_DIR)/cells.v tb/power/clock_gate_cells.v \
  $(MASK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(MASK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(MASK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MASK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
MASK_DESIGN_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1).json"))["files"])')

ifeq ($(MASK_FORCED_NETLIST),)
MASK_FORCED_DIR = $(MASK_VERIF)/mask_forced/rtl
MASK_FORCED_DUT = $(patsubst rtl/%,$(MASK_FORCED_SOURCES)/rtl/%,$(call MASK_DESIGN_FILES,brx))
MASK_FORCED_GATES = tb/mask/gate_rtl.svh
else
MASK_FORCED_DIR = $(MASK_VERIF)/mask_forced/netlist
MASK_FORCED_DUT = $(patsubst rtl/%,$(MASK_FORCED_SOURCES)/rtl/%,$(call MASK_DESIGN_FILES,eq_channel)) \
  $(MASK_FORCED_NETLIST)
MASK_FORCED_GATES = tb/mask/gate_netlist.svh
endif

MASK_FORCED_SIM = $(MASK_FORCED_DIR)/sim
MASK_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module mask_forced_tb -o sim

$(MASK_FORCED_SIM): $(MASK_COPY) $(MASK_MODELS) $(MASK_FORCED_GATES) tb/mask/mask_forced_tb.sv
	@mkdir -p $(@D)
	$(MASK_VERILATOR) --Mdir $(@D)/obj $(MASK_MODELS) $(MASK_FORCED_DUT) $(MASK_FORCED_GATES) \
	  tb/mask/mask_forced_tb.sv > $(@D)/build.log 2>&1 || { grep %Error $(@D)/build.log | head -20; exit 1; }
	cp $(@D)/obj/sim $@

MASK_RUN = bash tb/unit/run_bench.sh

mask-stuck-forced: $(MASK_FORCED_SIM)
	$(MASK_RUN) $(MASK_FORCED_DIR)/stuck.log "BENCH PASS" $<

# the mask left at 0 must hang the register port, as in release 1.1
mask-stuck-forced-bad: $(MASK_FORCED_SIM)
	if $(MASK_RUN) $(MASK_FORCED_DIR)/bad.log "BENCH PASS" $< +mask=0; then \
	  echo "the forced bench passed with the mask left at 0"; exit 1; fi
	grep -q "no acknowledge for the write of 0005" $(MASK_FORCED_DIR)/bad.log
