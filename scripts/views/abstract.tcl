# Abstract view of ktf

set output $::env(VIEW_OUTPUT)
file mkdir [file dirname $output]

# Read the database
puts "Abstract: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Write the abstract
# Every layer that carries a shape is blocked over the whole outline, M8 and M9 included.
# The supply pins remain on the M9 straps inside that blockage, and M8 has straps but no pins.
write_abstract_lef -bloat_occupied_layers $output
puts "Abstract: wrote $output"

# Read back the pins and blocked layers
set written {}
set rectangles {}
set blocked {}
set section ""
set layer ""
set file [open $output]
while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> section]} {
        lappend written $section
    } elseif {[regexp {^  OBS$} $line]} {
        set section OBS
    } elseif {[regexp {^  END} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "OBS"} {
            lappend blocked $layer
        }
    } elseif {$section ni {"" OBS} && [regexp {^\s+RECT } $line]} {
        dict incr rectangles [list $section $layer]
    }
}
close $file

# Check every port of the block against the written pins
set missing {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $written} {
        lappend missing $name
    } elseif {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {[llength $missing]} {
    error "Abstract: [llength $missing] ports have no pin, first [lrange $missing 0 4]"
}
puts "Abstract: $signals signal pins"

# Check the supply pins against the supply ports
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {![dict size $layers]} {
        error "Abstract: supply port $name has no pin shapes"
    }
    dict for {layer count} $layers {
        set key [list $name $layer]
        set found [expr {[dict exists $rectangles $key] ? [dict get $rectangles $key] : 0}]
        if {$found != $count} {
            error "Abstract: $name has $found rectangles on $layer, the database $count"
        }
        puts "Abstract: $name pin, $found rectangles on $layer"
    }
}

# Report the blocked layers
puts "Abstract: obstructions on [join $blocked {, }]"
