# Power grid check of ktf before placement

source $::env(FLOW_DIR)/checks.tcl
check_supplies -floorplanning
