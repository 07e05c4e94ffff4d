export DESIGN_NAME = eq_channel
export DESIGN_NICKNAME = eq_channel
export PLATFORM = ihp-sg13g2

# sources
JSON_FILES = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])'
export VERILOG_FILES := $(shell $(JSON_FILES) designs/$(DESIGN_NAME).json)
export SYNTH_HDL_FRONTEND = slang

# constraints by mode, of which ORFS reads SDC_FILE in synthesis only
export FUNC_SDC = flow/sdc/eq_channel_func.sdc
export SHIFT_SDC = flow/sdc/eq_channel_shift.sdc
export SDC_FILE = $(FUNC_SDC)

# memories
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# floorplan
export PARTITION_UTILIZATION = 0.52
export TREE_AND_REPAIR_ALLOWANCE = 0.15
export ASPECT_RATIO = 1.5
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export MACRO_HALO = 8
export PIN_CHANNEL = 100
export BACK_TO_BACK_GAP = 4

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal1

# scan
export SCAN_DOMAINS = clk_core {0 1 2 3}

# placement
export PLACE_DENSITY = 0.60

# floorplan check on a spoiled copy
export TURNED_MACRO = *burst_ram1*
export TURNED_ORIENT = R0
