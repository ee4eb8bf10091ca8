# Checks after global placement of ktf

# Stitch the scan chains by location before the checks see the netlist
source $::env(SCAN_STITCH_TCL)

source $::env(FLOW_DIR)/checks.tcl
check_constraints_complete

# Report utilization and slow-corner slack
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
puts [format "Utilization %.1f%% of the core" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
puts [format "Slow corner: WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
