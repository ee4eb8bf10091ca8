# Detailed route of the second timing ECO on ktf: only the nets that lost their wires
#
# The router reroutes every net that has guides, over the wires it already has, so the nets
# that keep their wires lose their guides first. With one net's wire dropped on the routed
# layout of the first ECO, the router's first pass counted 187 violations at its end, where the
# first ECO's attempts with every guide kept had counted 1.7 million at 30% of it.
# One detailed route here takes about an hour at 12 threads and 40 GB, however few the nets.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco2_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_parasitics.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
set block [ord::get_db_block]

# Keep the guides of the nets that keep their wires aside, for a net that must be routed again
set unrouted 0
set kept_guides {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                                [$box xMax] [$box yMax] [$guide isCongested]]
            odb::dbGuide_destroy $guide
        }
        dict set kept_guides [$net getName] $guides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![llength [$net getGuides]]} {
            error "ECO: net [$net getName] has neither wires nor guides"
        }
        incr unrouted
    }
}
puts "ECO: $unrouted nets to route, [dict size $kept_guides] nets keep their wires and lose their guides"

# The router can stop with DRT-1231 on a pin without an access point, on a net that kept its
# wires and that a later pass rips up. The nets of that pin's cell then lose their wires, get
# their guides back, and the route starts again.
proc ktf_free_cell_nets {inst kept_guides} {
    set freed {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        if {![dict exists $kept_guides [$net getName]]} {
            error "ECO: no guides kept for [$net getName]"
        }
        foreach guide [dict get $kept_guides [$net getName]] {
            lassign $guide layer via x1 y1 x2 y2 congested
            set box [odb::Rect]
            $box init $x1 $y1 $x2 $y2
            odb::dbGuide_create $net $layer $via $box $congested
        }
        lappend freed [$net getName]
    }
    return $freed
}

# The first route of this stage stopped so in its third pass, after 55 minutes, on the scan input
# of this register; the router repeats itself at a fixed thread count, so its nets go first
foreach name [list {u_predictor.cov_c3\[51\]$_DFF_P_}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name in the block"
    }
    puts "ECO: the nets [join [ktf_free_cell_nets $inst $kept_guides] {, }] of $name are routed again"
}

set report $::env(REPORTS_DIR)/5_5_eco2_drc.rpt
set route_log $::env(LOG_DIR)/5_5_eco2_detailed_route.log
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
        set freed [ktf_free_cell_nets $inst $kept_guides]
        puts "ECO: attempt $attempt stopped on a pin of $name without an access point; its nets [join $freed {, }] are routed again"
    }
}
set violations [ktf_route_violations $report]
puts "ECO: $violations routing violations after the ECO's detailed route ($attempt attempts)"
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
