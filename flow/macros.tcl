# SRAM placement of ktf

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Place at database units, with the lower edge on an M4 track, where the pins sit, and inside
# the core. Neighbours
# that abut are allowed here, and the check after macro placement finds any true overlap.
proc place_sram {inst x y orientation} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
    set y [expr {$y / $pitch * $pitch}]
    if {$y < [[[ord::get_db_block] getCoreArea] yMin]} {
        incr y $pitch
    }
    set location [list [expr {($x + 0.01) / $micron}] [expr {($y + 0.01) / $micron}]]
    puts [format "Placing %-40s at %8.3f %8.3f %s" [$inst getName] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orientation]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -allow_overlap
}

# Channel widths
set grid_channel [expr {round([expr {[info exists ::env(GRID_CHANNEL)] ? $::env(GRID_CHANNEL) : 18.5}] * $micron)}]
set context_channel [expr {round([expr {[info exists ::env(CONTEXT_CHANNEL)] ? $::env(CONTEXT_CHANNEL) : 25.0}] * $micron)}]
set narrowest_rows [expr {14 * $micron}]

# Grid buffers along the north edge. Each bank pair faces its pins into a channel of its own,
# and neighbouring pairs abut on their pinless edges. A strip left over at the east edge that
# is too narrow for tapped rows is shared out among the channels instead.
set grid_master [[find_macro fakeram_256x64 *buffer_a_bank0*] getMaster]
set grid_width [$grid_master getWidth]
set spare [expr {[$core dx] - 8 * $grid_width - 4 * $grid_channel}]
if {$spare < 0} {
    error [format "core width %.3f um leaves no room for the grid buffers" [expr {[$core dx] / double($micron)}]]
}
if {$spare < $narrowest_rows} {
    set grid_channel [expr {$grid_channel + $spare / 4}]
}
puts [format "Grid channel %.3f um" [expr {$grid_channel / double($micron)}]]

set y [expr {[$core yMax] - [$grid_master getHeight]}]
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {[$core xMin] + $bank * (2 * $grid_width + $grid_channel)}]
    place_sram [find_macro fakeram_256x64 *buffer_a_bank${bank}*] $x $y MY
    place_sram [find_macro fakeram_256x64 *buffer_b_bank${bank}*] [expr {$x + $grid_width + $grid_channel}] $y R0
}

# Context store halves from the south-west corner, pins facing their channel. CONTEXT_LIFT
# raises the pair off the south edge, so that the channel also opens to the south, and
# CONTEXT_SECOND_ORIENTATION MY turns the second half's pins east, away from the channel.
set context_lift [expr {round([expr {[info exists ::env(CONTEXT_LIFT)] ? $::env(CONTEXT_LIFT) : 0.0}] * $micron)}]
set second_orientation [expr {[info exists ::env(CONTEXT_SECOND_ORIENTATION)] ? $::env(CONTEXT_SECOND_ORIENTATION) : "R0"}]
if {$context_lift > 0 && $context_lift < $narrowest_rows} {
    error [format "a lift of %.3f um leaves rows too narrow for taps under the context pair" \
        [expr {$context_lift / double($micron)}]]
}
set half0 [find_macro fakeram7_64x256 *half0*]
set half1_x [expr {[$core xMin] + [[$half0 getMaster] getWidth] + $context_channel}]
set context_y [expr {[$core yMin] + $context_lift}]
place_sram $half0 [$core xMin] $context_y MY
place_sram [find_macro fakeram7_64x256 *half1*] $half1_x $context_y $second_orientation
