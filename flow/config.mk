# DESIGN
export DESIGN_NAME     = truckee_ddc
export DESIGN_NICKNAME = truckee_ddc
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# The file list comes from design.json once it exists, else from rtl/.
DESIGN_JSON := $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  DESIGN_FILES := $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
  DESIGN_FILES := $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.v))
endif
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
# Estimates take sign-off's capacitance scale at each corner (slow +12%, fast -12%).
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/layer_rc.tcl
export ABC_CLOCK_PERIOD_IN_PS = 9708

# DIE AND CORE
# CORE_SIDE follows the measured cell area at 53% utilization (doc/floorplan.rst).
# The ring beside the core holds the supply ring (40), the pads (180), the bond
# pads (70) and the seal-ring offset (70).
export CORE_SIDE ?= 2710
PAD_RING_DEPTH := 360
DIE_SIDE := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SIDE) + 2 * $(PAD_RING_DEPTH) }')
CORE_END := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SIDE) + $(PAD_RING_DEPTH) }')
export DIE_AREA  = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(PAD_RING_DEPTH) $(PAD_RING_DEPTH) $(CORE_END) $(CORE_END)

# LIBRARIES
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM_LIB := $(FLOW_HOME)/platforms/$(PLATFORM)/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# SYNTHESIS
# Pads stay out of technology mapping, or ABC uses input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                         sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                         sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                         sg13g2_IOPadInOut30mA sg13g2_IOPadVdd \
                         sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep.tcl
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/scripts/pad_ring.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macro_place.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/scripts/pad_straps.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export TNS_END_PERCENT     = 100

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY     = 0.60
export SKIP_REPORT_METRICS = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_place.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/release_hold_bands.tcl
# The tree's leaves and root are held to the cells' fanout limit of 8.
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/scripts/clock_tree.tcl
export TREE_SDC_FILE       = $(PROJECT_DIR)/constraints/flow.sdc
# Margins for what routing and the sign-off extraction still take away
export SETUP_SLACK_MARGIN  = 0.2
export HOLD_SLACK_MARGIN   = 0.08
# Routed parasitics read up to 1.7 times the global-route estimate on long nets.
export SLEW_MARGIN         = 30
export CAP_MARGIN          = 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_route.tcl
# Slew, capacitance and timing are repaired again on global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
# Decap cells fill the rows before detailed routing (AFil.g2, decoupling).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/decap_fill.tcl
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
