# Detailed route of the third timing ECO on ktf: only the nets without wires
#
# The router routes every net that has guides again, over the wires it already has, so the
# nets that keep their wires hand their guides over for the route and get them back after it,
# for the next round's global route. Every router pass still visits every tile: about an hour
# at 12 threads and 40 GB, however few the nets.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco3_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
source $::env(FLOW_DIR)/eco3_edits.tcl
set block [ord::get_db_block]

set held [ktf_hold_guides_aside]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        error "ECO: net [$net getName] has neither wires nor guides"
    }
    incr unrouted
}
puts "ECO: $unrouted nets to route, [dict size $held] nets keep their wires and hand over their guides"

# The router can stop with DRT-1231 on a pin without an access point, on a net that kept its
# wires. The nets of that pin's cell then lose their wires, get their guides back, and the
# route starts again.
set report $::env(REPORTS_DIR)/5_5_eco3_drc.rpt
set route_log $::env(LOG_DIR)/5_5_eco3_detailed_route.log
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $report -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]} message]
    if {!$failed} {
        break
    }
    set file [open $route_log]
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $file]]]
    close $file
    if {$attempt >= 3 || ![llength $pins]} {
        error "ECO: detailed route attempt $attempt failed: $message"
    }
    foreach line $pins {
        regexp {Pin (\S+)/[^/ ]+ does not} $line -> name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO: no cell $name in the block"
        }
        set names [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
        }]
        set freed [lmap net [ktf_free_nets $names "attempt $attempt stopped on a pin of $name without an access point"] {
            $net getName
        }]
        ktf_give_guides_back $held $freed
    }
}
set violations [ktf_route_violations $report]
puts "ECO: $violations routing violations after the ECO's detailed route ($attempt attempts)"
if {$violations < 0} {
    error "ECO: the detailed route wrote no report"
}
if {$violations > 0} {
    lassign [ktf_checked_violations $report $::env(REPORTS_DIR)/eco3_route_checked 1.0] checked nets
    puts "ECO: the checker confirms $checked of the route's $violations markers, on nets [join $nets {, }]"
}

# The kept nets get their guides back
set back {}
dict for {name guides} $held {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
        lappend back $name
    }
}
puts "ECO: [ktf_give_guides_back $held $back] nets that kept their wires get their guides back"

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Time the repaired block with fresh parasitics
ktf_read_routed_parasitics $::env(RESULTS_DIR)/5_5_eco3_after.spef
ktf_read_functional_mode
ktf_report_slack "after the third ECO"
