UNIT_BENCHES = trellis eq_channel dispatcher ingress record_path
UNIT_DIR = build/unit

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))

# sources
UNIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_STDCELL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_TRELLIS = rtl/tap_table.sv rtl/branch_metric_unit.sv rtl/acs_unit.sv rtl/trellis.sv

UNIT_SOURCES_trellis = rtl/brx_pkg.sv $(UNIT_TRELLIS)

UNIT_SOURCES_eq_channel = rtl/brx_pkg.sv \
  $(UNIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(UNIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  rtl/sram_2p_256x32.sv $(UNIT_TRELLIS) rtl/channel_control.sv rtl/estimator.sv rtl/traceback.sv \
  rtl/measurement.sv rtl/soft_output.sv rtl/eq_channel.sv

UNIT_SOURCES_dispatcher = rtl/brx_pkg.sv rtl/carry_save_tree.sv rtl/sincos_table.sv rtl/nco.sv rtl/derotator.sv \
  rtl/interpolator.sv rtl/burst_framer.sv rtl/dispatcher.sv

UNIT_SOURCES_ingress = $(UNIT_STDCELL)/sg13g2_udp.v $(UNIT_STDCELL)/sg13g2_stdcell.v rtl/sync_bit.sv \
  rtl/reset_sync.sv rtl/clock_gate.sv rtl/ingress.sv

UNIT_SOURCES_record_path = $(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v rtl/sram_1p_512x64.sv rtl/sync_bit.sv rtl/register_file.sv \
  rtl/user_state.sv rtl/tracking.sv

# simulators
UNIT_VERILATOR = verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

# Most of a unit run is the C++ compile, so the optimization is lowered. The trellis and record path
# benches compile in about half the time at -O0, and their runs still take seconds only.
UNIT_OPT = -O1
UNIT_OPT_trellis = -O0
UNIT_OPT_record_path = -O0

define unit_build
$(UNIT_DIR)/$(1)/obj/V$(1)_tb: $(UNIT_SOURCES_$(1)) tb/unit/$(1)_tb.sv
	@mkdir -p $(UNIT_DIR)/$(1)
	$(UNIT_VERILATOR) -MAKEFLAGS "OPT_FAST=$(or $(UNIT_OPT_$(1)),$(UNIT_OPT)) OPT_GLOBAL=$(UNIT_OPT)" \
	  --top-module $(1)_tb --Mdir $(UNIT_DIR)/$(1)/obj $$^ > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || { grep -E "%Error" $(UNIT_DIR)/$(1)/build.log | head -20; tail -5 $(UNIT_DIR)/$(1)/build.log; exit 1; }
endef

$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_build,$(bench))))

# vectors from the reference model
UNIT_PYTHON = python3 -B
UNIT_MODEL = $(wildcard model/*.py)
UNIT_CASES = abort gmsk idle mixed workload

$(UNIT_DIR)/eq_channel/vectors.done: tb/unit/channel_vectors.py $(UNIT_MODEL)
	$(UNIT_PYTHON) tb/unit/channel_vectors.py $(UNIT_DIR)/eq_channel/vectors
	touch $@

$(UNIT_DIR)/dispatcher/vectors/%.hex: tb/unit/dispatcher_vectors.py $(UNIT_MODEL) tests/cases/%/config.hex \
  tests/cases/%/samples.hex
	$(UNIT_PYTHON) tb/unit/dispatcher_vectors.py $(@D) $*

# runs
UNIT_RUN = bash tb/unit/run_bench.sh

unit-trellis: $(UNIT_DIR)/trellis/obj/Vtrellis_tb
	$(UNIT_RUN) $(UNIT_DIR)/trellis/run.log "BENCH PASS" $< +dump
	$(UNIT_PYTHON) tb/unit/trellis_compare.py $(UNIT_DIR)/trellis/run.log

UNIT_CHANNEL = $(UNIT_RUN) $(UNIT_DIR)/eq_channel/$(1).log "BENCH PASS" $(UNIT_DIR)/eq_channel/obj/Veq_channel_tb \
  +vectors=$(UNIT_DIR)/eq_channel/vectors +period_ns=8.333 $(2)

unit-eq_channel: $(UNIT_DIR)/eq_channel/obj/Veq_channel_tb $(UNIT_DIR)/eq_channel/vectors.done
	$(call UNIT_CHANNEL,qpsk,+test=qpsk)
	$(call UNIT_CHANNEL,gmsk,+test=gmsk)
	$(call UNIT_CHANNEL,abort,+test=abort +gaps)
	$(call UNIT_CHANNEL,mixed,+test=mixed +backpressure)
	$(call UNIT_CHANNEL,workload,+test=workload)
	$(call UNIT_CHANNEL,paced,+test=workload +paced)

UNIT_DISPATCHER = $(UNIT_RUN) $(UNIT_DIR)/dispatcher/$(1).log "BENCH PASS" $(UNIT_DIR)/dispatcher/obj/Vdispatcher_tb \
  $(2)
UNIT_CASE = $(call UNIT_DISPATCHER,$(1),+test=case +case=tests/cases/$(1) \
  +expect=$(UNIT_DIR)/dispatcher/vectors/$(1).hex)

unit-dispatcher: $(UNIT_DIR)/dispatcher/obj/Vdispatcher_tb $(UNIT_CASES:%=$(UNIT_DIR)/dispatcher/vectors/%.hex)
	$(call UNIT_DISPATCHER,random,+test=random)
	$(call UNIT_DISPATCHER,stream,+test=stream)
	$(call UNIT_DISPATCHER,disable,+test=disable)
	$(call UNIT_CASE,abort)
	$(call UNIT_CASE,gmsk)
	$(call UNIT_CASE,idle)
	$(call UNIT_CASE,mixed)
	$(call UNIT_CASE,workload)

unit-ingress: $(UNIT_DIR)/ingress/obj/Vingress_tb
	$(UNIT_RUN) $(UNIT_DIR)/ingress/run.log "BENCH PASS" $<

unit-record_path: $(UNIT_DIR)/record_path/obj/Vrecord_path_tb
	$(UNIT_RUN) $(UNIT_DIR)/record_path/run.log "UNIT PASS" $<

# Every bench must fail on one bad input, made in a scratch copy. A bench that reads vectors gets an
# expected word with one digit changed, one without vectors gets a one-line RTL fault, and the trellis
# comparison with the model gets one changed survivor word.
UNIT_BAD = $(UNIT_DIR)/bad

.PHONY: unit-bad $(addprefix unit-bad-,$(UNIT_BENCHES)) unit-bad-trellis_model
unit-bad: $(addprefix unit-bad-,$(UNIT_BENCHES)) unit-bad-trellis_model

UNIT_CHANGE_DIGIT = awk 'NR == $(1) { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) \
  (last == "0" ? "1" : "0") } 1' $(2) > $(3)

unit-bad-eq_channel: $(UNIT_DIR)/eq_channel/obj/Veq_channel_tb $(UNIT_DIR)/eq_channel/vectors.done
	rm -rf $(UNIT_BAD)/eq_channel
	mkdir -p $(UNIT_BAD)/eq_channel
	cp -r $(UNIT_DIR)/eq_channel/vectors $(UNIT_BAD)/eq_channel/
	$(call UNIT_CHANGE_DIGIT,5,$(UNIT_DIR)/eq_channel/vectors/qpsk/soft.hex,$(UNIT_BAD)/eq_channel/vectors/qpsk/soft.hex)
	if $(UNIT_RUN) $(UNIT_BAD)/eq_channel/run.log "BENCH PASS" $< +vectors=$(UNIT_BAD)/eq_channel/vectors \
	  +test=qpsk; then echo "eq_channel bench passed a changed soft word"; exit 1; fi
	grep -q "soft word 4:" $(UNIT_BAD)/eq_channel/run.log

unit-bad-trellis_model: unit-trellis
	mkdir -p $(UNIT_BAD)/trellis_model
	awk '/^DUMP / && !done { $$NF = ($$NF == "00000000" ? "00000001" : "00000000"); done = 1 } 1' \
	  $(UNIT_DIR)/trellis/run.log > $(UNIT_BAD)/trellis_model/run.log
	if $(UNIT_PYTHON) tb/unit/trellis_compare.py $(UNIT_BAD)/trellis_model/run.log; then \
	  echo "trellis model comparison passed a changed survivor word"; exit 1; fi

unit-bad-dispatcher: $(UNIT_DIR)/dispatcher/obj/Vdispatcher_tb $(UNIT_DIR)/dispatcher/vectors/gmsk.hex
	mkdir -p $(UNIT_BAD)/dispatcher
	$(call UNIT_CHANGE_DIGIT,100,$(UNIT_DIR)/dispatcher/vectors/gmsk.hex,$(UNIT_BAD)/dispatcher/gmsk.hex)
	if $(UNIT_RUN) $(UNIT_BAD)/dispatcher/run.log "BENCH PASS" $< +test=case +case=tests/cases/gmsk \
	  +expect=$(UNIT_BAD)/dispatcher/gmsk.hex; then echo "dispatcher bench passed a changed symbol"; exit 1; fi
	grep -q "symbol 99: model" $(UNIT_BAD)/dispatcher/run.log

# faults
UNIT_FAULT_FILE_trellis = trellis.sv
UNIT_FAULT_trellis = s/odd_burst ? ~acs_step : acs_step/acs_step/
UNIT_FAULT_FILE_ingress = ingress.sv
UNIT_FAULT_ingress = s/used <= 5'd14/used <= 5'd15/
UNIT_FAULT_FILE_record_path = tracking.sv
UNIT_FAULT_record_path = s/product >>> 12/product >>> 11/
UNIT_PASS_record_path = UNIT PASS

define unit_fault
$(UNIT_BAD)/$(1)/obj/V$(1)_tb: $(UNIT_SOURCES_$(1)) tb/unit/$(1)_tb.sv
	rm -rf $(UNIT_BAD)/$(1)
	mkdir -p $(UNIT_BAD)/$(1)
	sed "$(UNIT_FAULT_$(1))" rtl/$(UNIT_FAULT_FILE_$(1)) > $(UNIT_BAD)/$(1)/$(UNIT_FAULT_FILE_$(1))
	if cmp -s rtl/$(UNIT_FAULT_FILE_$(1)) $(UNIT_BAD)/$(1)/$(UNIT_FAULT_FILE_$(1)); then \
	  echo "fault not applied to $(UNIT_FAULT_FILE_$(1))"; exit 1; fi
	$(UNIT_VERILATOR) -MAKEFLAGS "OPT_FAST=$(or $(UNIT_OPT_$(1)),$(UNIT_OPT)) OPT_GLOBAL=$(UNIT_OPT)" \
	  --top-module $(1)_tb --Mdir $(UNIT_BAD)/$(1)/obj \
	  $$(patsubst rtl/$(UNIT_FAULT_FILE_$(1)),$(UNIT_BAD)/$(1)/$(UNIT_FAULT_FILE_$(1)),$$^) \
	  > $(UNIT_BAD)/$(1)/build.log 2>&1 || { grep -E "%Error" $(UNIT_BAD)/$(1)/build.log | head -20; exit 1; }

unit-bad-$(1): $(UNIT_BAD)/$(1)/obj/V$(1)_tb
	if $(UNIT_RUN) $(UNIT_BAD)/$(1)/run.log "$(or $(UNIT_PASS_$(1)),BENCH PASS)" $$<; then \
	  echo "$(1) bench passed a faulty $(UNIT_FAULT_FILE_$(1))"; exit 1; fi
endef

$(foreach bench,trellis ingress record_path,$(eval $(call unit_fault,$(bench))))
