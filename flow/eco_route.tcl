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
# The cut resistances are those of the sign-off extraction, which the technology LEF leaves out.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_eco_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
unset -nocomplain ::env(KTF_SCAN_FREE)
read_sdc $::env(KTF_SDC_FILE)
puts [format "ECO after repair: setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, hold at SS %.1f ps" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
