# Pin sides of ktf

# Find the longest stretch of a side edge that no SRAM abuts. Pins there are on M4, which
# the SRAMs block, so they keep clear of the SRAMs' spans.
proc free_span {side} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round(1.0 * $micron)}]
    set halo [expr {round(2.0 * $micron)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {($side eq "left" && [$box xMin] - [$core xMin] <= $reach) || ($side eq "right" && [$core xMax] - [$box xMax] <= $reach)} {
            lappend taken [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set best {0 0}
    set start [$core yMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {[$core yMax] - $start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $start [$core yMax]]
    }
    lassign $best low high
    return [format "%s:%.3f-%.3f" $side [expr {$low / double($micron)}] [expr {$high / double($micron)}]]
}

# Collect the pins of each interface, with bus bits in index order
proc interface_pins {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "no pin matches $patterns"
    }
    return [lsort -dictionary $names]
}

set north [interface_pins {cl_*}]
set west [interface_pins {seed_*}]
set east [interface_pins {trk_*}]
set south [interface_pins {axil_* clk axi_clk rst_n axi_rst_n scan_* test_mode}]

set west_region [free_span left]
set east_region [free_span right]
puts "Pins: [llength $north] top:*, [llength $west] $west_region, [llength $east] $east_region, [llength $south] bottom:*"

set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region $west_region -pin_names $west
set_io_pin_constraint -region $east_region -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south

# Keep each bus together and in bit order
set buses {}
foreach name [concat $north $west $east $south] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    }
}
dict for {bus bits} $buses {
    set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
