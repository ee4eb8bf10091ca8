# Third timing ECO on the routed block of ktf, routing only what it changes
#
# Works on the second ECO's routed layout with its extraction (runs/eco2.rst). Sign-off's
# routing check confirms 10 of that route's 167 markers, all shorts where new hold buffers
# lay under wires of nets that kept them and that the router could not move. This round
# gives every kept wire its guides back, so that the incremental global route counts their
# tracks; frees the nets with M1 or M2 wires over the cells that it adds, on their old guides;
# and mends what sign-off still found on the second ECO's layout: one setup path, four hold
# paths at FF, nine port registers clocked early, and slow routed nets (runs/eco3.rst).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/lvt_clock.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/clock_eco.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
source $::env(FLOW_DIR)/eco3_edits.tcl

# Read the second ECO's routed block without the flow's written constraints, which keep
# scan_en and test_mode free and cannot be taken back in one session
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set second $::env(RESULTS_DIR)/../eco2
read_db $second/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time with the second ECO's extraction of this very layout
source $::env(FLOW_DIR)/eco_parasitics.tcl
read_spef -corner slow $second/5_5_eco2_after.spef
read_spef -corner fast $second/5_5_eco2_after.spef
ktf_read_functional_mode
ktf_report_slack "before the third ECO"

# The second ECO's markers, checked afresh with the guides held aside as sign-off holds them
set report [file join [file dirname $::env(REPORTS_DIR)] eco2 5_5_eco2_drc.rpt]
if {![file exists $report]} {
    error "ECO: no routing report of the second ECO at $report"
}
set held [ktf_hold_guides_aside]
lassign [ktf_checked_violations $report $::env(REPORTS_DIR)/eco3_checked 1.0] checked checked_nets
ktf_give_guides_back $held all

# The second ECO's route kept guides only for the nets that it routed. The nets that kept
# their wires through it have the wires of the first ECO's route, whose guides they get
# back, so that the global router's incremental mode counts the tracks of every wire. A
# global route that knows no kept wire sent freed nets round the block: in the first run of
# this stage 70 nets came out over 5 fF longer, and a tree net of the write-back gate's clock
# and the net into a context macro's wd_in[33] cost 49.6 ps of hold at FF and 94.6 ps of setup.
ktf_guides_from $::env(RESULTS_DIR)/../eco/5_route.odb

# Margins of this round. Nets that keep their wires keep their parasitics, so the margins
# cover only the new and rerouted nets, which the edits time with no wire of their own.
set setup_margin 8.0
set hold_margin 8.0
set slew_limit 320.0
set slew_margin 20.0

lassign [ktf_eco_snapshot] cells_before pins_before
set sliced [ktf_eco_sliced]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
ktf_bar_slvt_sequential

# Setup: SLVT on the data cells of every path under the margin, then LVT back on any of them
# that a hold path under its margin crosses. The swaps come before the incremental global
# route starts, since it drops the wires of cells swapped after (runs/eco2.rst).
set swapped [ktf_swap_setup_vt $setup_margin 6]
set restored [ktf_unswap_hold_vt $swapped 0.0]
lassign [ktf_slvt_share] slvt logic
puts [format "ECO: %d cells swapped to SLVT, %d given back for hold; SLVT %d of %d cells (%.1f%%)" \
          [dict size $swapped] $restored $slvt $logic [expr {100.0 * $slvt / $logic}]]
ktf_report_slack "after the threshold-voltage swaps"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Setup left after the swaps: the capture register's clock comes later through a buffer,
# where what it launches and the hold paths into it have 30 ps to spare
ktf_delay_capture_clocks 30.0 2 ktf_eco3_skew

# Port registers clocked earlier than the band (5% of the period, less 10 ps for the step to
# routed clocks) get a clock buffer of their own
foreach clock {clk axi_clk} {
    set band [expr {0.05 * [get_property [get_clocks $clock] period] - 10.0}]
    ktf_delay_early_port_registers $clock $band 3 ktf_eco3_port_$clock
}

# Slow routed nets: a buffer midway to their slow loads
ktf_slew_buffers [ktf_slew_violators $slew_limit $slew_margin] ktf_eco3_slew

# Hold, with the scan paths timed too. ktf_eco_mend_hold names its buffers ktf_eco2_hold_*;
# the new ones take this round's name.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
ktf_report_slack "with scan_en and test_mode free"
ktf_eco_mend_hold $hold_margin 4 $setup_margin
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ktf_eco2_hold_* $name] && ![dict exists $cells_before $name]} {
        $inst rename [string map {ktf_eco2_hold_ ktf_eco3_hold_} $name]
        incr renamed
    }
}
puts "ECO: $renamed hold buffers of this round renamed ktf_eco3_hold_*"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
ktf_lvt_clock_cells {clk axi_clk}
ktf_report_slack "after the edits"

ktf_eco_restore_sliced $sliced
ktf_eco_legalize $cells_before
set touched [ktf_eco_touched_nets $cells_before $pins_before]
ktf_free_nets [dict keys $touched] "pins changed or moved"

# Nets that keep wires on M1 or M2 over the new, moved or resized cells are routed again too,
# as are the nets of the second ECO's markers that the checker confirms; they keep their
# guides
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$location ne [$inst getLocation]
        || [ktf_eco_footprint $master] ne [ktf_eco_footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
ktf_free_nets [ktf_nets_over_cells $changed 0.05] "wires over [llength $changed] changed cells"
ktf_free_nets $checked_nets "in the second ECO's $checked confirmed markers"

# The incremental global route gives the changed nets guides among the kept ones
global_route -end_incremental -allow_congestion
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        error "ECO: net [$net getName] has neither wires nor guides after the global route"
    }
    incr unrouted
}
puts "ECO: $unrouted nets to route"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco3_grt.odb
