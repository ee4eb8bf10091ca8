# Routed parasitics for the ECO sessions

# Extract the routed block and read its parasitics at each corner
# The cut resistances are those of the sign-off extraction, which the technology LEF leaves out.
proc ktf_read_routed_parasitics {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Read sign-off's functional mode with the trees built
# KTF_SCAN_FREE is unset so that scan_en and test_mode are held by case analysis.
proc ktf_read_functional_mode {} {
    set ::clock_tree_built 1
    unset -nocomplain ::env(KTF_SCAN_FREE)
    read_sdc $::env(KTF_SDC_FILE)
}

# Report the worst slacks of the functional mode
proc ktf_report_slack {label} {
    puts [format "ECO %s: setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, hold at SS %.1f ps" $label \
        [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
}
