export DESIGN_NAME = brx
export DESIGN_NICKNAME = brx
export PLATFORM = ihp-sg13g2

# sources, with the partition as a hard macro: its RTL below the package is left out, and its
# Liberty view stands in for it
JSON_FILES = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])'
PARTITION_FILES := $(filter-out rtl/brx_pkg.sv,$(shell $(JSON_FILES) designs/eq_channel.json))
export VERILOG_FILES := $(filter-out $(PARTITION_FILES),$(shell $(JSON_FILES) designs/$(DESIGN_NAME).json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eq_channel

# constraints by mode, of which ORFS reads SDC_FILE in synthesis only
export FUNC_SDC = flow/sdc/brx_func.sdc
export SHIFT_SDC = flow/sdc/brx_shift.sdc
export SDC_FILE = $(FUNC_SDC)

# Memories and the partition's views: those of its final database, so that the top's grid, tree
# and routing see the obstructions that its layout has. With PARTITION_VIEWS = build/eq_channel the
# top takes the views of the partition's placement instead, which serve synthesis and the
# constraint checks before the partition is routed.
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PARTITION_VIEWS ?= build/eq_channel/final
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PARTITION_VIEWS)/eq_channel.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PARTITION_VIEWS)/eq_channel_slow.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PARTITION_VIEWS)/eq_channel_typ.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PARTITION_VIEWS)/eq_channel_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# the dispatcher's sine and cosine table is a 7,680-bit ROM, which maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export ASPECT_RATIO = 0.5
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export PARTITION_GAP = 60
export END_GAP = 60
export REGISTER_FILE_WIDTH = 400
export MACRO_HALO = 10

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SUPPLY_PIN_LAYER = TopMetal2

# scan
export SCAN_DOMAINS = clk_core {16 17 18 19 20} clk_chn {21} clk_cfg {22 23}

# placement
export PLACE_DENSITY = 0.50

# floorplan check on a spoiled copy
export TURNED_MACRO = *u_ram0*
export TURNED_ORIENT = R0
