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

# Find the sensor keep-out from its routing obstructions below M5
set micron [$block getDbUnitsPerMicron]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in {M1 M2 M3 M4}} {
        dict set keepout $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {$value / double($micron)}]
        }]
    }
}
if {[lsort [dict keys $keepout]] ne {M1 M2 M3 M4}} {
    error "Abstract: the keep-out is obstructed on [dict keys $keepout], not on M1 to M4"
}
set hole [lsort -unique [dict values $keepout]]
if {[llength $hole] != 1} {
    error "Abstract: the keep-out differs between layers: $hole"
}
set hole [lindex $hole 0]
puts "Abstract: keep-out at $hole um"

# Name the keep-out in the obstructions of M1 to M4
# The outline is blocked on those layers already. The keep-out rectangle is written as well,
# so that the chip can find the sensor's place in the abstract.
set file [open $output]
set lines [split [read -nonewline $file] \n]
close $file
set edited {}
set section ""
foreach line $lines {
    if {[regexp {^  OBS$} $line]} {
        set section OBS
        lappend edited "  # Sensor keep-out $hole, blocked on M1 to M4 for the chip's own routing"
    } elseif {[regexp {^  END} $line]} {
        set section ""
    }
    lappend edited $line
    if {$section eq "OBS" && [regexp {^\s+LAYER (M[1-4]) ;$} $line]} {
        lappend edited "     RECT  $hole ;"
    }
}
set file [open $output w]
puts $file [join $edited \n]
close $file
puts "Abstract: wrote $output"

# Read back the pins and blocked layers
set written {}
set rectangles {}
set blocked {}
set marked {}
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
    } elseif {$section eq "OBS" && [regexp {^\s+RECT\s+(.*\S)\s*;} $line -> box] && [join $box] eq $hole} {
        lappend marked $layer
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

# Check the keep-out on the written obstructions
if {[lsort $marked] ne {M1 M2 M3 M4}} {
    error "Abstract: keep-out written on [expr {[llength $marked] ? $marked : {no layer}}], not on M1 to M4"
}

# Report the blocked layers
puts "Abstract: obstructions on [join $blocked {, }]"
