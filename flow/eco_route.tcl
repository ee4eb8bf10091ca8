# Detailed route of the timing ECO on ktf

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Route the nets that the repair changed, on the guides of the ECO's global route
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the repaired block with fresh parasitics
source $::env(FLOW_DIR)/eco_parasitics.tcl
ktf_read_routed_parasitics $::env(RESULTS_DIR)/5_5_eco_after.spef
ktf_read_functional_mode
ktf_report_slack "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
