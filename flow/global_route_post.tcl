# After global routing of ktf: clock routes and hold buffers

source $::env(FLOW_DIR)/closure_reports.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Compare the clock nets' routes with their pins' spread
ktf_report_clock_routes "after global routing" [file join $::env(REPORTS_DIR) 5_1_grt_clock_wire_length.txt]

# Compare the insertion delay on the global routes with the tree's own estimate, which takes
# Steiner wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
ktf_report_insertion "estimated as by the tree builder"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
ktf_report_insertion "on the global routes"

ktf_report_hold_buffers "after global routing"
puts [format "Flow mode after global routing: setup at SS %.1f ps, TNS %.1f ps; hold at FF %.1f ps; hold at SS %.1f ps" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

source $::env(FLOW_DIR)/grt_repairs.tcl
