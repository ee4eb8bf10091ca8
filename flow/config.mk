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
# The covariance limit spans the cycle ahead of the write-back (ktf_pair_bound) and the
# write-back cycle (ktf_cov_limit). In the flat block ABC trades the delay of both for area up to
# the block's slowest mapped path, which leaves them no room for the gated clock's insertion and
# the context store's setup; kept whole, each is mapped against its own slowest path.
export SYNTH_KEEP_MODULES = ktf_pair_bound ktf_cov_limit
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_check.tcl

# Floorplan: a 249.48 x 166.32 um core (41,493 um2), 3:2, which the 22,444 um2 of cells and
# macros of the frozen RTL's synthesis fill to 54.1%
export DIE_AREA = 0 0 253.80 170.64
export CORE_AREA = 2.16 2.16 251.64 168.48
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_check.tcl

# Scan, with the flops swapped from floorplan.tcl and the chains stitched from global_place.tcl.
# scan_enable.tcl buffers the enable before timing-driven placement.
export SCAN_REPLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement, with the datapath slices fixed before the first global placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slice.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Clock trees: the SRAM clock pins leave the clock net before the tree builder and join the
# register tree after it; cts_post.tcl balances axi_clk to clk, reads the SDC again so that
# the port budgets follow the trees, orders the scan chains by leaf and repairs timing.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold margin of both repairs. On the block of the second detailed route the functional
# hold slack at FF was -92.3 ps on the global routes and -97.2 ps once routed and extracted, so
# 15 ps covers the step from global to detailed routing. The clock tree stage repairs against
# placement parasitics and lost 42.5 ps of hold to the global routes, more than the margin,
# and the repair on the global routes takes that up.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing on M1 to M7; M8 and M9 carry the supply mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# ASAP7's technology LEF has no antenna rules, and the router's antenna repair on the
# congested routes dropped them (EST-0005 after it), so it is left out
export SKIP_ANTENNA_REPAIR = 1

# Let detailed routing take the last global overflow: the context channel stayed at about
# 1,400 overflowed tiles from the 10th to the 20th of 30 congestion iterations
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Repair slew, load, setup and hold again on the global routes' parasitics, since the routed
# clock tree and nets differ from the placement estimate that the clock tree stage repaired
# against. The incremental reroutes after each repair may end with overflow.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_REPORT_METRICS = 1

# Final report: resistance for the M8 and M9 straps
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# Run
export NUM_CORES = 12
export OR_SEED = 7
