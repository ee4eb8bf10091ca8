# Timing ECO on the routed block of ktf

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/lvt_clock.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/clock_eco.tcl

# Read the routed block without the flow's written constraints, which keep scan_en and
# test_mode free and cannot be taken back in one session
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/../base/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

source $::env(FLOW_DIR)/eco_parasitics.tcl

# Time with the routed parasitics and the built trees, as after the clock tree
ktf_read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef

# Repair against sign-off's functional mode, with scan and test held by case analysis
ktf_read_functional_mode
ktf_report_slack "before repair"

# Record each cell and the pin count of each net, to find what the repair changes
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Note the sliced registers' sizes. They are fixed, and their neighbours are locked for the
# legalization below, so a register that the repair enlarges would overlap them.
set sliced {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend sliced [list $inst [$inst getMaster]]
    }
}

# Insert one buffer at a time ahead of each endpoint still short of the hold margin at
# either corner, where setup at SS has room for it
proc ktf_mend_hold {margin rounds} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
                dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
            }
        }
        puts "ECO: hold mend round $round, [dict size $endpoints] endpoints under $margin ps"
        if {![dict size $endpoints]} {
            break
        }
        set inserted 0
        dict for {name pin} $endpoints {
            set setup [find_timing_paths -path_delay max -corner slow -to $pin]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < 40.0} {
                puts "ECO: $name left short of hold, setup slack [get_property [lindex $setup 0] slack] ps"
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name ktf_hold_mend_$added -net_name ktf_hold_mend_net_$added
            incr added
            incr inserted
        }
        if {!$inserted} {
            break
        }
    }
    puts "ECO: $added hold mend buffers"
}

# Repair with the same cell choices as the flow: no SLVT flops or clock cells
remove_fillers
set_routing_layers -clock M5-M7
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
ktf_bar_slvt_sequential

# Mend the routed clocks and the bare input ports first, so that the repair below times them
ktf_reattach_clock_sinks 60.0
ktf_balance_control_tree 24.0
ktf_buffer_bare_inputs

# Give SLVT flops and clock cells back their LVT twins before the repair times them: the
# global route's repair session lacked the bar on SLVT flops and swapped 133 flops to SLVT
ktf_lvt_clock_cells {clk axi_clk}
ktf_report_slack "after the clock and port edits"

# Repair slew and load first. On the first routed block, routes around the context channel
# left 2,366 pins over the slew limit, most on the update array's scan enables.
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
# Bound the hold repair's iterations: on the first routed block it held one endpoint at the same
# slack for thousands of passes
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 150 -verbose

# Repair hold on the scan paths too, which shift mode times. Both controls are freed rather
# than set to 1, since OpenSTA passes no clock edge through a clock gate whose enable is held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
ktf_report_slack "with scan_en and test_mode free"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 150 -verbose

# Mend what the hold repair leaves with delay buffers at the endpoints. repair_timing can stall
# on a few endpoints, adding buffers elsewhere each pass without gain.
ktf_mend_hold $::env(HOLD_SLACK_MARGIN) 4
ktf_report_slack "after the hold mend, with scan_en and test_mode free"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
ktf_lvt_clock_cells {clk axi_clk}

# Give the sliced registers back their sizes
set restored 0
foreach entry $sliced {
    lassign $entry inst master
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "ECO: $restored of [llength $sliced] sliced registers given back their sizes"

# Legalize the new and resized cells alone: lock the rest for the placer
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location orient status
        if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The cell's name without its threshold-voltage suffix (_L, _R, _SL). The flavours of one
# cell share their outline and pin shapes, so a swap between them needs no new wires.
proc ktf_cell_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# Drop the wires of each net whose pins changed or moved, for the router to redo
set touched {}
set flavour_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location orient
        if {[list $master $location $orient] eq $now} {
            continue
        }
        if {$location eq [lindex $now 1] && $orient eq [lindex $now 2]
            && [ktf_cell_footprint $master] eq [ktf_cell_footprint [lindex $now 0]]} {
            incr flavour_swaps
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $flavour_swaps cells swapped flavour in place and keep their wires"
puts "ECO: [dict size $touched] nets changed, $destroyed of them lose their wires"

# Route the changed nets globally and hand the guides to a session of its own
# Detailed routing takes about 35 GB on this block, and with the timer's graph and both
# corners' parasitics beside it the ECO session ran out of memory.
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
