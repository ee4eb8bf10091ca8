# Gate-level netlists of the routed ktf

source [file join [file dirname [info script]] session.tcl]

set logical $::env(VIEW_OUTPUT)
set physical $::env(VIEW_PHYSICAL_OUTPUT)
file mkdir [file dirname $logical] [file dirname $physical]

# Read the database
puts "Netlist: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Count the instances with and without physical cells
set physical_masters {}
set counts {logical 0 physical 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts physical
    if {[physical_only $master]} {
        dict set physical_masters [$master getName] 1
    } else {
        dict incr counts logical
    }
}
puts "Netlist: [dict get $counts physical] instances, [dict get $counts logical] without\
 [join [lsort [dict keys $physical_masters]] {, }]"

# Write the netlist for timing without fill and tap cells, and the one for LVS with them and
# the supply connections
write_verilog -remove_cells [dict keys $physical_masters] $logical
write_verilog -include_pwr_gnd $physical
puts "Netlist: wrote $logical and $physical"

# Count the instances written to each
foreach {kind path} [list logical $logical physical $physical] {
    set written 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^ [A-Za-z]\w* \S+ +\(} $line]} {
            incr written
        }
    }
    close $file
    puts "Netlist: $written instances in [file tail $path]"
    if {$written != [dict get $counts $kind]} {
        error "Netlist: [file tail $path] has $written instances, the database [dict get $counts $kind]"
    }
}
