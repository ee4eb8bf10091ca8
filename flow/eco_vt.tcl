# Threshold-voltage ECO on the routed block of ktf
#
# The LVT and SLVT flavours of a cell share their outline and pin shapes, so a swap between
# them changes no wire and no placement: the routed block keeps its routes, and only the
# final report and the GDS are made again. Flops, latches, clock gates and every cell on a
# clock net stay LVT (ktf_slvt_twin). The swaps are timed with an extraction of the routed
# block at both corners, in sign-off's functional mode.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco/vt_swap.tcl
source $::env(FLOW_DIR)/eco/eco_parasitics.tcl
source $::env(FLOW_DIR)/eco/eco3_edits.tcl

# Read the routed block without the flow's written constraints, which keep scan_en and
# test_mode free and cannot be taken back in one session
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/../base/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

ktf_read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_vt_before.spef
ktf_read_functional_mode
set slew_limit 320.0

# Hold scan_en and test_mode as sign-off's functional mode does, or free them as the shift
# paths need for hold
proc ktf_eco_vt_scan_held {held} {
    if {$held} {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    } else {
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
    }
}

proc ktf_eco_vt_figures {label limit} {
    ktf_report_slack "$label, scan controls held"
    set violators [ktf_slew_violators $limit 0.0]
    puts "ECO $label: [dict size $violators] nets over $limit ps of slew at the corners loaded"
    ktf_eco_vt_scan_held 0
    ktf_report_slack "$label, scan controls free"
    ktf_eco_vt_scan_held 1
}

ktf_eco_vt_figures "before the swaps" $slew_limit

# The driver of each net with a pin over the slew limit goes to SLVT, whose stronger drive
# takes the transition down on the same wire
proc ktf_swap_slew_drivers {limit} {
    set swapped {}
    dict for {name loads} [ktf_slew_violators $limit 0.0] {
        set net [[ord::get_db_block] findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set twin [ktf_slvt_twin $inst]
            if {$twin ne ""} {
                dict set swapped [$inst getName] [[$inst getMaster] getName]
                $inst swapMaster $twin
            }
        }
    }
    puts "ECO: [dict size $swapped] drivers of slow nets swapped to SLVT"
    return $swapped
}

# Setup first, at a margin that covers the difference between this extraction and sign-off's,
# then the slow nets; a swapped cell goes back to LVT where it costs hold with the scan
# controls free
set swapped [ktf_swap_setup_vt 5.0 6]
set swapped [dict merge $swapped [ktf_swap_slew_drivers $slew_limit]]
ktf_eco_vt_scan_held 0
set restored [ktf_unswap_hold_vt $swapped 0.0]
ktf_eco_vt_scan_held 1
puts "ECO: [dict size $swapped] cells swapped to SLVT, $restored given back to LVT for hold"
lassign [ktf_slvt_share] slvt cells
puts "ECO: $slvt of $cells logic cells are SLVT"

ktf_eco_vt_figures "after the swaps" $slew_limit

# Write the routed block for the final report and the GDS, with the flow's constraints of the
# routed block
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
