# Floorplan additions of ktf

# Swap the flops for scan flops, so that the sizes below count them
source $::env(SCAN_REPLACE_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Report the size from the synthesized cells
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set sized_area [expr {($cell_area + $macro_area) / 0.54}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.0f um2: utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "A 3:2 core at 54%% utilization would be %.1f x %.1f um" \
    [expr {sqrt($sized_area * 1.5)}] [expr {sqrt($sized_area / 1.5)}]]

# Keep-out, 20 x 15 um, centred at two thirds of the core width and half its height
set keepout_width [expr {round(20.0 * $micron)}]
set keepout_height [expr {round(15.0 * $micron)}]
set centre_x [expr {[$core xMin] + 2 * [$core dx] / 3}]
set centre_y [expr {[$core yMin] + [$core dy] / 2}]
set left [expr {$centre_x - $keepout_width / 2}]
set bottom [expr {$centre_y - $keepout_height / 2}]
set right [expr {$left + $keepout_width}]
set top [expr {$bottom + $keepout_height}]
puts [format "Keep-out %.3f %.3f %.3f %.3f" \
    [expr {$left / double($micron)}] [expr {$bottom / double($micron)}] \
    [expr {$right / double($micron)}] [expr {$top / double($micron)}]]

odb::dbBlockage_create $block $left $bottom $right $top
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

# Cut the rows at the keep-out, so that neither taps nor rails enter it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    set west_sites [expr {($left - [$box xMin]) / $spacing}]
    set east_start [expr {($right - [$box xMin] + $spacing - 1) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_start < $count} {
        odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + $east_start * $spacing}] [$box yMin] \
            $orient HORIZONTAL [expr {$count - $east_start}] $spacing
    }
}
