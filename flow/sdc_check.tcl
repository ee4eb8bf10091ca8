# Constraint check of ktf in one mode (SDC_CHECK_MODE: flow, func or shift)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDC_CHECK_ODB)
source $::env(FLOW_DIR)/checks.tcl

set mode $::env(SDC_CHECK_MODE)
puts "Constraints, $mode mode"
if {$mode ne "flow"} {
    unset -nocomplain ::env(KTF_SCAN_FREE)
}
if {$mode eq "shift"} {
    read_sdc_strictly $::env(FLOW_DIR)/ktf_shift.sdc

    # Leave out the endpoint check in shift. With SE held at 1, OpenSTA passes no clock edge
    # through an ICG, so the registers behind the clock gates show as unconstrained.
    check_constraints_complete {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
} else {
    read_sdc_strictly $::env(KTF_SDC_FILE)
    check_constraints_complete
}
