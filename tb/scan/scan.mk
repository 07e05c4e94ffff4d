SCAN_DIR = build/scan

# netlists under test: the routed ones by default, or SCAN_STAGE=place for those written from placement
SCAN_STAGE ?= final
SCAN_NETLIST_eq_channel ?= $(if $(filter place,$(SCAN_STAGE)),$(SCAN_DIR)/eq_channel_place.v,build/eq_channel/final.v)
SCAN_NETLIST_brx ?= $(if $(filter place,$(SCAN_STAGE)),$(SCAN_DIR)/brx_place.v,build/brx/final.v)
SCAN_CHAINS_eq_channel ?= build/eq_channel/scan_chains.txt
SCAN_CHAINS_brx ?= build/brx/scan_chains.txt

# spoiled copy of the partition: chain 2 loses one flop in its middle
SCAN_BAD_CHAIN = 2
SCAN_BAD_POSITION = 510

.PHONY: scan-shift-eq_channel scan-shift-brx scan-shift-bad scan-netlists SCAN_FORCE
scan-netlists: $(SCAN_DIR)/eq_channel_place.v $(SCAN_DIR)/brx_place.v

$(SCAN_DIR)/%_place.v: build/%/place.odb tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< NETLIST=$@ openroad -no_init -exit tb/scan/write_netlist.tcl > $(SCAN_DIR)/$*_place.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/$*_place.log; rm -f $@; exit 1; }

# cell models from the Liberty view, which has no function for the clock gate and none for the SRAMs
SCAN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS = $(SCAN_DIR)/cells.v tb/scan/sg13g2_slgcp_1.v tb/scan/sram_stubs.v

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

SCAN_SOURCES_eq_channel = $(SCAN_MODELS) $(SCAN_NETLIST_eq_channel) tb/scan/eq_channel_shift_tb.sv
SCAN_SOURCES_brx = tb/scan/partition.vlt $(SCAN_MODELS) $(SCAN_NETLIST_eq_channel) $(SCAN_NETLIST_brx) \
  tb/scan/brx_shift_tb.sv
SCAN_SOURCES_bad = $(SCAN_MODELS) $(SCAN_DIR)/bad/eq_channel.v tb/scan/eq_channel_shift_tb.sv
SCAN_TOP_eq_channel = eq_channel_shift_tb
SCAN_TOP_brx = brx_shift_tb
SCAN_TOP_bad = eq_channel_shift_tb

# The netlists are chosen by variables, so each build keeps the hash of its sources and rebuilds when a
# name or a content changes.
SCAN_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --x-assign unique --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

define scan_build
$(SCAN_DIR)/$(1)/sources.hash: $(SCAN_SOURCES_$(1)) SCAN_FORCE
	@mkdir -p $$(@D)
	@sha256sum $(SCAN_SOURCES_$(1)) > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi

$(SCAN_DIR)/$(1)/obj/V$(SCAN_TOP_$(1)): $(SCAN_DIR)/$(1)/sources.hash
	rm -rf $(SCAN_DIR)/$(1)/obj
	$(SCAN_VERILATOR) $(if $(filter brx,$(1)),--hierarchical) --top-module $(SCAN_TOP_$(1)) \
	  --Mdir $(SCAN_DIR)/$(1)/obj $(SCAN_SOURCES_$(1)) > $(SCAN_DIR)/$(1)/build.log 2>&1 \
	  || { grep -E "%Error" $(SCAN_DIR)/$(1)/build.log | head -20; tail -5 $(SCAN_DIR)/$(1)/build.log; exit 1; }
endef

$(foreach build,eq_channel brx bad,$(eval $(call scan_build,$(build))))

SCAN_CHECK = python3 -B tb/scan/scan_shift.py

scan-shift-eq_channel: $(SCAN_DIR)/eq_channel/obj/Veq_channel_shift_tb $(SCAN_CHAINS_eq_channel)
	@$(SCAN_CHECK) --level eq_channel --simulator $< --chains $(SCAN_CHAINS_eq_channel) \
	  --work $(SCAN_DIR)/eq_channel > $(SCAN_DIR)/eq_channel/result.txt; \
	  status=$$?; cat $(SCAN_DIR)/eq_channel/result.txt; exit $$status

scan-shift-brx: $(SCAN_DIR)/brx/obj/Vbrx_shift_tb $(SCAN_CHAINS_brx) $(SCAN_CHAINS_eq_channel)
	@$(SCAN_CHECK) --level brx --simulator $< --chains $(SCAN_CHAINS_brx) \
	  --partition-chains $(SCAN_CHAINS_eq_channel) --work $(SCAN_DIR)/brx > $(SCAN_DIR)/brx/result.txt; \
	  status=$$?; cat $(SCAN_DIR)/brx/result.txt; exit $$status

$(SCAN_DIR)/bad/eq_channel.v: $(SCAN_NETLIST_eq_channel) $(SCAN_CHAINS_eq_channel) tb/scan/spoil_chain.py
	@mkdir -p $(@D)
	python3 -B tb/scan/spoil_chain.py --netlist $(SCAN_NETLIST_eq_channel) --chains $(SCAN_CHAINS_eq_channel) \
	  --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) --out $@

# passes only when the check fails on the spoiled chain alone, and measures it one flop short
scan-shift-bad: $(SCAN_DIR)/bad/obj/Veq_channel_shift_tb $(SCAN_CHAINS_eq_channel)
	@$(SCAN_CHECK) --level eq_channel --simulator $< --chains $(SCAN_CHAINS_eq_channel) \
	  --work $(SCAN_DIR)/bad > $(SCAN_DIR)/bad/result.txt; \
	  status=$$?; cat $(SCAN_DIR)/bad/result.txt; \
	  failed=$$(awk '$$NF == "FAIL"' $(SCAN_DIR)/bad/result.txt); \
	  spoiled=$$(awk '$$NF == "FAIL" && $$2 == $(SCAN_BAD_CHAIN) && $$4 == $$3 - 1' $(SCAN_DIR)/bad/result.txt); \
	  if [ $$status -eq 0 ] || [ -z "$$spoiled" ] || [ "$$failed" != "$$spoiled" ]; then \
	    echo "FAIL scan-shift-bad: expected chain $(SCAN_BAD_CHAIN) alone to fail, one flop short"; exit 1; \
	  fi; \
	  echo "PASS scan-shift-bad: the check fails on chain $(SCAN_BAD_CHAIN) alone, one flop short"
