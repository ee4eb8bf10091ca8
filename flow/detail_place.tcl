# Checks after detailed placement of ktf

source $::env(FLOW_DIR)/checks.tcl

# Stop on any placement violation, macros included
check_placement -verbose
check_supplies
source $::env(PROJECT_ROOT)/scripts/check_floorplan.tcl
