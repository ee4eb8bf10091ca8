# After detailed placement of ktf

source $::env(FLOW_DIR)/checks.tcl

# Put each port's buffer beside its pin. Global placement pulls it toward its loads, and the
# port's driver then charges the whole wire: 85 ps on trk_ready after the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
}
puts "Ports: $moved port buffers moved beside their pins"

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
