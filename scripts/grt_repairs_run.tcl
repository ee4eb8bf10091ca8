# Repairs on a global-routed database of ktf, as the global route stage runs them

# Load the database as the stage has it before its post hook
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]
read_db $::env(RESULTS_DIR)/$::env(KTF_GRT_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
    error "$::env(KTF_GRT_INPUT) has no global routes"
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(KTF_GRT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/global_route_pre.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Repair run: design loaded in [expr {[clock seconds] - $start}] s"

# Run the stage's post hook, which ends with the repairs
source $::env(FLOW_DIR)/global_route_post.tcl
orfs_write_db $::env(RESULTS_DIR)/$::env(KTF_GRT_OUTPUT)
puts "Repair run: $::env(KTF_GRT_OUTPUT) written after [expr {[clock seconds] - $start}] s"
