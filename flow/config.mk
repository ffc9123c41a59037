# ORFS design configuration for cpm_sync on IHP SG13G2

# Design
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
LANES ?= 3

export DESIGN_NAME = cpm_sync
export DESIGN_NICKNAME = cpm_sync
export PLATFORM = ihp-sg13g2
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/sources.py $(DESIGN_JSON))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export LANES

# Constraints
# SDC_FILE is erased after synthesis, so the hooks find the constraints under names of their own.
export CPM_FLOW_DIR = $(FLOW_DIR)
export CPM_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export CPM_SDC_FILE = $(FLOW_DIR)/cpm_sync.sdc
export SDC_FILE = $(CPM_SDC_FILE)

# SRAMs
SRAM_LANE = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DELAY = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_LANE).lef \
                         $(PLATFORM_DIR)/lef/$(SRAM_DELAY).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_LANE).gds \
                        $(PLATFORM_DIR)/gds/$(SRAM_DELAY).gds

# SRAM timing views
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, which stops
# repair_design (RSZ-0169). The Makefile writes run-time copies under the build folder with 0.064 pF.
SRAM_LIB_DIR ?= $(WORK_HOME)/lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM_LANE)_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM_DELAY)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM_LANE)_fast_1p32V_m55C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM_DELAY)_fast_1p32V_m55C.lib

# Wire estimates at every stage (flow/layer_rc.tcl): the extraction rules' resistance, and the
# capacitance scaled by sign-off's corner factors
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export RC_FACTOR_SLOW = 1.12
export RC_FACTOR_FAST = 0.88

# Run control
# A fixed thread count and seed, so that a rerun gives the same database.
export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
