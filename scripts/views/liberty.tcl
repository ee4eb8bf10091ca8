# Liberty model of ktf at one corner

set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
    error "Liberty: VIEW_CORNER is '$corner', not slow or fast"
}
set output $::env(VIEW_OUTPUT)
set work [file join [file dirname $output] work]
file mkdir $work
set platform [file join $::env(FLOW_HOME) platforms asap7]
set nldm [file join $platform lib NLDM]
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set sdc_file [file join $repository flow ktf_func.sdc]

# Read the libraries of this corner alone
# With both corners in one session the fast model takes nearly the slow clock-to-output,
# which would hide hold misses in the chip's timing.
source [file join $platform liberty_suppressions.tcl]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach threshold {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain [file join $nldm asap7sc7p5t_${family}_${threshold}_${process}_nldm_*.lib*]]
        if {[llength $found] != 1} {
            error "Liberty: [llength $found] libraries for $family $threshold $process"
        }
        lappend libraries {*}$found
    }
}
lappend libraries [file join $nldm fakeram_256x64.lib] [file join $nldm fakeram7_64x256.lib]
foreach library $libraries {
    read_liberty $library
}
puts "Liberty: $corner corner, [llength $libraries] libraries"

# Read the database and its parasitics
puts "Liberty: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
puts "Liberty: reading $::env(VIEW_SPEF)"
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Copy the SDC without its driving cells
# The model would add the clock port's driver to every arc. OpenSTA has no command that
# removes a driving cell, and neither set_drive 0 nor set_input_transition 0 overrides it.
set timing_sdc [file join $work ktf_${corner}.sdc]
set original [open $sdc_file]
set copy [open $timing_sdc w]
set dropped 0
while {[gets $original line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string index $line end] eq "\\"} {
            error "Liberty: set_driving_cell continues past its line in $sdc_file"
        }
        incr dropped
        continue
    }
    puts $copy $line
}
close $original
close $copy
if {!$dropped} {
    error "Liberty: no set_driving_cell in $sdc_file"
}
puts "Liberty: $dropped set_driving_cell lines left out of $timing_sdc"

# Read the constraints with the trees built
# Functional mode holds scan_en and test_mode by case analysis only while KTF_SCAN_FREE is unset.
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $timing_sdc

# Report the session's timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the model
write_timing_model -library_name ktf_${corner} -cell_name ktf $output
puts "Liberty: wrote $output"

# Count the written pins and arcs
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set pins 0
set arcs {}
set file [open $output]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> name] && $name ni $supplies} {
        incr pins
    } elseif {[regexp {^\s+timing_type : (\S+);} $line -> type]} {
        dict incr arcs $type
    }
}
close $file
set ports [expr {[llength [[ord::get_db_block] getBTerms]] - [llength $supplies]}]
dict for {type count} $arcs {
    puts "Liberty: $count $type arcs"
}
puts "Liberty: $pins pins for $ports signal ports"
if {$pins != $ports} {
    error "Liberty: the model has $pins pins and the block $ports signal ports"
}
foreach type {rising_edge setup_rising hold_rising} {
    if {![dict exists $arcs $type]} {
        error "Liberty: the model has no $type arcs"
    }
}
