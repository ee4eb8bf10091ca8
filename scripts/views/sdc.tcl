# Constraints of ktf for one mode, as the chip reads them

source [file join [file dirname [info script]] session.tcl]

set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    error "Constraints: VIEW_MODE is '$mode', not func or shift"
}
set output $::env(VIEW_OUTPUT)
set work [file join [file dirname $output] work]
file mkdir $work

# Read the slow corner, where the port budgets' reference pins are chosen
set libraries [view_read_libraries ss]
puts "Constraints: $mode mode, [llength $libraries] libraries of the slow corner"
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without drivers and loads, with the trees built
set copy [file join $work ktf_${mode}_read.sdc]
set dropped [view_constraints $mode $copy]
puts "Constraints: [join [lmap {command count} $dropped {list $count $command}] { and }] lines left out"
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $copy

# Write them as plain commands
write_sdc -no_timestamp -digits 3 $output
puts "Constraints: wrote $output"

# Check the written constraints
set counts {}
set file [open $output]
while {[gets $file line] >= 0} {
    if {[regexp {^(\w+)} $line -> command]} {
        dict incr counts $command
    }
}
close $file
dict for {command count} $counts {
    puts "Constraints: $count $command"
}
foreach command {set_driving_cell set_load} {
    if {[dict exists $counts $command]} {
        error "Constraints: $output still has $command"
    }
}
foreach command {create_clock set_input_delay set_output_delay set_clock_uncertainty set_timing_derate set_case_analysis} {
    if {![dict exists $counts $command]} {
        error "Constraints: $output has no $command"
    }
}
