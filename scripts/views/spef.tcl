# Parasitics of the routed ktf

set output $::env(VIEW_OUTPUT)
file mkdir [file dirname $output]
set rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]

# Read the database
puts "Parasitics: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Count the signal nets that have detailed routes
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
puts "Parasitics: $routed routed signal nets, [llength $unrouted] without routes"
if {!$routed} {
    error "Parasitics: no signal net has a detailed route in $::env(VIEW_ODB)"
}
if {[llength $unrouted]} {
    error "Parasitics: [llength $unrouted] signal nets have no detailed route, first [lrange $unrouted 0 4]"
}

# Extract with the platform's rules
# The rules describe one process corner, so the same parasitics serve every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write the SPEF
write_spef $output
puts "Parasitics: wrote $output"
