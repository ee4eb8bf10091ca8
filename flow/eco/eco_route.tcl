# Detailed route of the timing ECO on ktf

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc ktf_unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Count the violations of a detailed-route report
proc ktf_route_violations {report} {
    if {![file exists $report]} {
        return -1
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Route the whole block again on the guides of the ECO's global route. Routing only the
# changed nets among the kept wires of the others failed twice on the routed layout of
# 560a299, each time in the router's first pass, which counted about 1.7 million violations
# once 30% of its work was done, against 7,522 in the full route at that point, and ran the
# machine out of memory: with the guides of every net (1,993 changed nets, 43.5 GB at 6
# threads), and with the guides of the 2,095 changed nets alone, where track assignment took
# 19,000 wires instead of 908,000 (47 GB at 12 threads). The cause was not found. With every
# signal wire dropped the router starts as after the global route, which routed this block
# clean in 1 h 24 min at 12 threads and 41.7 GB.
set changed [ktf_unrouted_nets $block]
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "ECO: [llength $changed] nets changed by the repair; the wires of the other $dropped signal nets dropped, guides kept"
set report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
detailed_route -output_drc $report -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "ECO: [ktf_route_violations $report] routing violations after the ECO's detailed route"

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
