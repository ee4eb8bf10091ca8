# Layout flow settings of ktf

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = ktf
export PLATFORM = asap7

# Sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(FLOW_DIR)/ktf_func.sdc

# Keep the SDC's path for the stages after synthesis, which unset SDC_FILE
export KTF_SDC_FILE = $(SDC_FILE)

# Leave scan_en and test_mode free in the flow's timing (see ktf_func.sdc)
export KTF_SCAN_FREE = 1

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_check.tcl

# Floorplan: a 246.24 x 164.16 um core, 54% of it filled by macros and cells after the first synthesis
export DIE_AREA = 0 0 250.56 168.48
export CORE_AREA = 2.16 2.16 248.40 166.32
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_check.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Run
export NUM_CORES = 6
export OR_SEED = 7
