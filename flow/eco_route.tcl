# Detailed route of the timing ECO on ktf

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Drop every signal net's wires and route the block again on the kept guides
# Routing only the changed nets left the new cells' pins under the old wires: on this block
# its first pass reached 1.5 million violations at 30% and 45 GB before it was stopped.
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "ECO: wires of $dropped nets dropped, guides kept"
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Time the repaired block with fresh parasitics
source $::env(FLOW_DIR)/eco_parasitics.tcl
ktf_read_routed_parasitics $::env(RESULTS_DIR)/5_5_eco_after.spef
ktf_read_functional_mode
ktf_report_slack "after repair"

