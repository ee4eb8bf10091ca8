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

proc ktf_drop_wires {block names} {
    set dropped 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    return $dropped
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

proc ktf_detailed_route {report} {
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Route the nets that the repair changed, keeping every other net's wires. A net whose pin
# access fails under the kept wires (DRT-1231) has its neighbours' wires dropped on a second
# try, and the whole block is routed again on its guides only when that fails too.
set changed [ktf_unrouted_nets $block]
puts "ECO: [llength $changed] changed nets to route, the others keep their wires"
set report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
set routed 0
if {[llength $changed] && [catch {ktf_detailed_route $report} message]} {
    puts "ECO: the incremental route stopped: $message"
} else {
    set routed 1
}

# Drop the wires of the nets that share an instance with a changed net or with a pin that the
# router found no access to, and route again
if {!$routed} {
    set instances {}
    foreach name $changed {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set instances [[$iterm getInst] getName] 1
        }
    }
    foreach {match name pin} [regexp -all -inline {No access point for (\S+)/(\S+)} $message] {
        dict set instances $name 1
    }
    set neighbours {}
    foreach name [dict keys $instances] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set neighbours [$net getName] 1
            }
        }
    }
    puts "ECO: wires of [ktf_drop_wires $block [dict keys $neighbours]] neighbouring nets dropped"
    if {[catch {ktf_detailed_route $report} message]} {
        puts "ECO: the second incremental route stopped: $message"
    } else {
        set routed 1
    }
}

# Drop every signal wire and route the block again on the kept guides
if {!$routed} {
    set all {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend all [$net getName]
        }
    }
    puts "ECO: wires of [ktf_drop_wires $block $all] nets dropped, guides kept"
    ktf_detailed_route $report
}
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
