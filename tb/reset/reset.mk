# Netlists under test are those of synthesis, the final netlists, or netlists written below from
# the database of another stage (place or cts).
RESET_STAGE ?= synth
RESET_DIR = build/reset
RESET_NETLIST = $(if $(filter synth final,$(RESET_STAGE)),build/$(1)/$(RESET_STAGE).v,$(RESET_DIR)/$(1)_$(RESET_STAGE).v)
RESET_TOP_NETLIST ?= $(call RESET_NETLIST,brx)
RESET_CHANNEL_NETLIST ?= $(call RESET_NETLIST,eq_channel)

RESET_OUT = $(RESET_DIR)/$(RESET_STAGE)
RESET_CHECK = python3 -B tb/reset/reset_check.py

.PHONY: reset-four-state reset-four-state-bad

$(RESET_OUT)/sim.vvp: $(RESET_TOP_NETLIST) $(RESET_CHANNEL_NETLIST) tb/reset/brx_reset_tb.sv tb/reset/reset_check.py
	$(RESET_CHECK) build --top $(RESET_TOP_NETLIST) --channel $(RESET_CHANNEL_NETLIST) --out $@

reset-four-state: $(RESET_OUT)/sim.vvp
	$(RESET_CHECK) run --vvp $< --log $(RESET_OUT)/run.log

# With rst_chn_n never asserted, the write pointer of the ingress FIFO stays unknown and reaches
# the core through its synchronizers, so the core's outputs must be reported unknown.
reset-four-state-bad: $(RESET_OUT)/sim.vvp
	if $(RESET_CHECK) run --vvp $< --log $(RESET_OUT)/bad.log +skip_reset=chn; then \
	  echo "four-state check passed with rst_chn_n never asserted"; exit 1; fi
	grep -q "out_valid is x" $(RESET_OUT)/bad.log

RESET_WRITE = RESET_DATABASE=$< RESET_NETLIST=$@ openroad -no_init -exit -threads 4 tb/reset/write_netlist.tcl \
  > $(@:.v=.log) 2>&1

$(RESET_DIR)/brx_%.v: build/brx/%.odb tb/reset/write_netlist.tcl
	@mkdir -p $(@D)
	$(RESET_WRITE)

$(RESET_DIR)/eq_channel_%.v: build/eq_channel/%.odb tb/reset/write_netlist.tcl
	@mkdir -p $(@D)
	$(RESET_WRITE)
