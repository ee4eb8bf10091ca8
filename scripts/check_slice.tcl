# Slice placement check of ktf

if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the scripted places, kept beside the database unless SLICE_PLACES names them
if {[info exists ::env(SLICE_PLACES)]} {
    set places_file $::env(SLICE_PLACES)
} else {
    set places_file [file join [file dirname $::env(CHECK_ODB)] slice_places.txt]
}
set file [open $places_file]
set places [split [string trim [read $file]] \n]
close $file
if {![llength $places]} {
    error "$places_file lists no register"
}
puts "Checking [llength $places] sliced registers against $places_file"

# Count the registers more than two sites from their place, or gone
set limit [expr {round(0.108 * $micron)}]
set displaced 0
foreach line $places {
    lassign [split $line] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Missing $name"
        incr displaced
        continue
    }
    lassign [$inst getLocation] actual_x actual_y
    set distance [expr {abs($actual_x - round($x * $micron)) + abs($actual_y - round($y * $micron))}]
    if {$distance > $limit} {
        puts [format "Displaced %s by %.3f um, at %.3f %.3f for %.3f %.3f" $name \
            [expr {$distance / double($micron)}] [expr {$actual_x / double($micron)}] \
            [expr {$actual_y / double($micron)}] $x $y]
        incr displaced
    }
}
puts "Sliced registers displaced: $displaced"
if {$displaced} {
    error "$displaced sliced registers off their places"
}
