# After detailed placement of ktf

source $::env(FLOW_DIR)/checks.tcl

# Repair setup with placement parasitics, then legalize the changed cells
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/lvt_clock.tcl
ktf_bar_slvt_sequential
repair_timing -setup -verbose
detailed_placement
estimate_parasitics -placement
puts [format "Slow corner after repair: WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]

# Stop on any placement violation, macros included
check_placement -verbose
check_supplies
source $::env(PROJECT_ROOT)/scripts/check_floorplan.tcl
