# Detailed route of the second timing ECO on ktf: only the nets that lost their wires
#
# The router reroutes every net that has guides, over the wires it already has, so the nets
# that keep their wires lose their guides first. With one net's wire dropped on the routed
# layout of the first ECO, the router's first pass counted 187 violations at its end, where the
# first ECO's attempts with every guide kept had counted 1.7 million at 30% of it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco2_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
set block [ord::get_db_block]

set unrouted 0
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        incr kept
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![llength [$net getGuides]]} {
            error "ECO: net [$net getName] has neither wires nor guides"
        }
        incr unrouted
    }
}
puts "ECO: $unrouted nets to route, $kept nets keep their wires and lose their guides"

set report $::env(REPORTS_DIR)/5_5_eco2_drc.rpt
detailed_route -output_drc $report -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [ktf_route_violations $report]
puts "ECO: $violations routing violations after the ECO's detailed route"
if {$violations < 0} {
    error "ECO: the detailed route wrote no report"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Time the repaired block with fresh parasitics
ktf_read_routed_parasitics $::env(RESULTS_DIR)/5_5_eco2_after.spef
ktf_read_functional_mode
ktf_report_slack "after the second ECO"
