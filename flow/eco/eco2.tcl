# Second timing ECO on the routed block of ktf, routing only what it changes
#
# The first ECO routed the whole block again, which moved setup and hold by up to 25 ps after
# a repair that met both on the old wires. This round works on the routed layout of the first
# with its extracted parasitics and keeps every wire whose pins stay where they are: swaps
# between LVT and SLVT, which change no wire, for setup; clock, hold and slew edits whose nets
# lose their wires; and a detailed route of those nets alone in a session of its own
# (flow/eco2_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/lvt_clock.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/clock_eco.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
source $::env(FLOW_DIR)/eco_edits.tcl

# Read the routed block of the first ECO without the flow's written constraints, which keep
# scan_en and test_mode free and cannot be taken back in one session
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set first $::env(RESULTS_DIR)/../eco
read_db $first/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time with the first ECO's extraction of this very layout
source $::env(FLOW_DIR)/eco_parasitics.tcl
read_spef -corner slow $first/5_5_eco_after.spef
read_spef -corner fast $first/5_5_eco_after.spef
ktf_read_functional_mode
ktf_report_slack "before the second ECO"

# Split a clock net whose loads lie on both sides of its driver: the loads east of a line move to
# a new buffer of their own, fed from the net above the driver and placed midway between that
# net's driver and the moved loads' centre; the driver takes the given master, and the tree
# builder's balancing loads (clkload*) on the net are removed, as the branch is late, not early.
proc ktf_split_clock_net {name east_of master} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no clock net $name to split"
    }
    set driver [ktf_eco_driver_iterm $net]
    set above [[[$driver getInst] findITerm A] getNet]
    set top [ktf_eco_driver_iterm $above]
    lassign [ktf_iterm_xy $top] top_x top_y
    set moved {}
    set removed 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        lassign [ktf_iterm_xy $iterm] x y
        if {$x > $east_of * $micron} {
            lappend moved [list $iterm $x $y]
        }
    }
    if {![llength $moved]} {
        error "ECO: no load of $name lies east of $east_of um"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $moved {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {($top_x + $sum_x / [llength $moved]) / 2.0 / $micron}]
    set y [expr {($top_y + $sum_y / [llength $moved]) / 2.0 / $micron}]
    set split [odb::dbInst_create $block [[ord::get_db] findMaster $master] ktf_eco2_split_0]
    set split_net [odb::dbNet_create $block ktf_eco2_split_0_net]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $above
    [$split findITerm Y] connect $split_net
    foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $split_net
    }
    $split setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $split setPlacementStatus PLACED
    [$driver getInst] swapMaster [[ord::get_db] findMaster $master]
    puts [format "ECO: %s split, %d loads east of %.1f um moved to a %s at (%.1f, %.1f) um, %d balancing loads removed" \
              $name [llength $moved] $east_of $master $x $y $removed]
}

# Margins of this round. Its nets that keep their wires keep their parasitics, so the margins
# cover only the new and rerouted nets, which the edits time with no wire of their own.
set setup_margin 8.0
set hold_margin 8.0

lassign [ktf_eco_snapshot] cells_before pins_before
set sliced [ktf_eco_sliced]

remove_fillers
set_routing_layers -clock M5-M7
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
ktf_bar_slvt_sequential

# Setup: SLVT on the data cells of every path under the margin, then LVT back on any of them
# that a hold path under its margin crosses
set swapped [ktf_swap_setup_vt $setup_margin 6]
set restored [ktf_unswap_hold_vt $swapped 0.0]
lassign [ktf_slvt_share] slvt logic
puts [format "ECO: %d cells swapped to SLVT, %d given back for hold; SLVT %d of %d cells (%.1f%%)" \
          [dict size $swapped] $restored $slvt $logic [expr {100.0 * $slvt / $logic}]]
ktf_report_slack "after the threshold-voltage swaps"

# Clock: the seed intake's gated branch. Its net clknet_1_1_0_u_intake.beat_clk, a BUFx8, runs
# from x = 5 to 195 um (244.7 um of half-perimeter) to eleven loads, and the six leaves west of
# the driver clock 59 port registers at 520 to 533 ps at SS, against a mean of 433.7 ps and a
# band of 47.15 ps. The three loads east of x = 90 um get a buffer of their own.
ktf_split_clock_net clknet_1_1_0_u_intake.beat_clk 90.0 BUFx12_ASAP7_75t_L

# Hold, with the scan paths timed too, and slew and load
repair_design -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
ktf_report_slack "with scan_en and test_mode free"
ktf_eco_mend_hold $hold_margin 4 $setup_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
ktf_lvt_clock_cells {clk axi_clk}
ktf_report_slack "after the edits"

ktf_eco_restore_sliced $sliced
ktf_eco_legalize $cells_before
set touched [ktf_eco_touched_nets $cells_before $pins_before]
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets changed, $destroyed of them lose their wires"

# The nets of the violations that the first ECO's route left are routed again too
set report [file join [file dirname $::env(REPORTS_DIR)] eco 5_5_eco_drc.rpt]
if {![file exists $report]} {
    error "ECO: no routing report of the first ECO at $report"
}
set file [open $report]
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
close $file
foreach entry $names {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL"} {
        error "ECO: the first ECO's routing report names [string range $entry 4 end], which is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
        puts "ECO: [$net getName], in a violation of the first ECO's route, loses its wires"
    }
}

# Route the changed nets globally and hand the guides to a session of its own
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_4_eco2_grt.odb
