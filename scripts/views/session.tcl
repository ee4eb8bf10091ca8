# Shared steps of the view sessions

set ::view_repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::view_platform [file join $::env(FLOW_HOME) platforms asap7]

# Read the platform's cell and SRAM libraries of one corner
proc view_read_libraries {corner} {
    set processes {ss SS ff FF tt TT}
    if {![dict exists $processes $corner]} {
        error "corner '$corner' is not ss, ff or tt"
    }
    set process [dict get $processes $corner]
    set nldm [file join $::view_platform lib NLDM]
    # Quiet the platform's known Liberty warning where the tool can, as the flow does. OpenSTA
    # alone has no suppress_message and shows it.
    if {[llength [info commands suppress_message]]} {
        source [file join $::view_platform liberty_suppressions.tcl]
    }
    set libraries {}
    foreach threshold {LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain [file join $nldm asap7sc7p5t_${family}_${threshold}_${process}_nldm_*.lib*]]
            if {[llength $found] != 1} {
                error "[llength $found] libraries for $family $threshold $process"
            }
            lappend libraries {*}$found
        }
    }

    # Read the SRAMs' typical view at every corner, since it is the only one
    lappend libraries [file join $nldm fakeram_256x64.lib] [file join $nldm fakeram7_64x256.lib]
    foreach library $libraries {
        read_liberty $library
    }
    return $libraries
}

# Copy a mode's constraints without the project's drivers and loads
# The chip drives and loads the ports with its own cells. A driving cell would also be counted
# into every arc of the timing model, clock port included, and OpenSTA has no command that
# removes one once it is read.
proc view_constraints {mode output} {
    set source_file [file join $::view_repository flow ktf_${mode}.sdc]
    set original [open $source_file]
    set copy [open $output w]
    set dropped {}
    while {[gets $original line] >= 0} {
        if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
            if {[string index $line end] eq "\\"} {
                error "$command continues past its line in $source_file"
            }
            dict incr dropped $command
            continue
        }
        puts $copy $line
    }
    close $original
    close $copy
    foreach command {set_driving_cell set_load} {
        if {![dict exists $dropped $command]} {
            error "no $command in $source_file"
        }
    }
    return $dropped
}

# Tell fillers, taps and other cells without a signal pin
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}
