PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = amble_dlm
export DESIGN_NICKNAME = amble_dlm
export PLATFORM = ihp-sg13g2

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/amble_dlm.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# sram views
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(PROJECT_DIR)/design.json)
export ADDITIONAL_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast

# cells the platform keeps out of mapping and repair
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# synthesis maps against the slow corner, where the clock has to be met
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# gates on enabled register groups are not inferred: behind the RTL's band and unit gates they made a third gating level in series and cost 0.5 ns of clock insertion delay (run r10)
export SYNTH_CLOCK_GATES ?= 0
export SYNTH_CLOCK_GATE_MIN_FLOPS ?= 8

# run length and repeatability
export NUM_CORES = 8

# floorplan
# the outline is fixed from RTL freeze on: 54% starting utilization gave the frozen netlist this 3:2 die
export CORE_UTILIZATION = 54
export DIE_ASPECT_RATIO = 1.5
export DIE_WIDTH = 2092.245
export DIE_HEIGHT = 1394.83
export CORE_MARGIN = 10.0
export PLACE_SITE = CoreSite

# macros
export MACRO_PLACE_HALO = 20.0
export MACRO_CHANNEL = 80.0
export NORTH_BAND_SHARE = 0.45

# power grid
export GRID_METAL5_WIDTH = 2.2
export GRID_METAL5_PITCH = 37.8
export GRID_TOPMETAL1_WIDTH = 5.0
export GRID_TOPMETAL1_PITCH = 50.4
export GRID_SRAM_METAL5_PITCH = 20.0

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# placement and repair
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
# a memory output whose loads lie further than this from the pin gets a buffer at the pin
export MEMORY_OUTPUT_REACH = 150.0

# scan
export SCAN_CHAINS = 8
export SCAN_STRIP_HEIGHT = 60.0

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BAND_GATE_OFFSET = 20.0
export CTS_BAND_BUFFER = sg13g2_buf_16
export CTS_GATE_CLONE_SPAN = 600.0
export CTS_GATE_CLONE_MIN = 32
# a clock gate whose output edge is slower than this at the slow corner gets a buffer beside it
export CTS_GATE_SLEW = 0.3
# a register clock pin slower than this at the slow corner gets a buffer beside it, since sign-off allows 150 ps at the typical corner
export CTS_SINK_SLEW = 0.18
export CTS_SINK_BUFFER = sg13g2_buf_8
# insertion delay that the tree stage aims at on placement parasitics, under the specification's 2.7 ns, since extraction and repair move it
export CTS_INSERTION_TARGET = 2.6
export HOLD_SLACK_MARGIN = 0.03
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/amble_dlm_shift.sdc

# repair on the global routes
# the fitted wire estimate still reads the worst paths about 0.25 ns short of extraction (run r15), and 0.3 ns of setup margin covers 32 of the 50 worst
export GRT_SLEW_MARGIN = 10
export GRT_CAP_MARGIN = 20
export GRT_SETUP_MARGIN = 0.3

# routing
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export ANTENNA_ROUNDS = 3
export DETAILED_ROUTE_END_ITERATION = 64
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# extraction, with the rules that sign-off reads
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
