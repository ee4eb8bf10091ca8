# Scan enable tree of ktf

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fanout 24

# Split loads by location into groups of at most fanout, in columns from west to east and
# runs from south to north within a column
proc location_groups {loads fanout} {
    set groups {}
    set count [llength $loads]
    set columns [expr {max(1, round(sqrt(double($count) / $fanout)))}]
    set by_x [lsort -integer -index 1 $loads]
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        set by_y [lsort -integer -index 2 $slice]
        for {set first 0} {$first < [llength $by_y]} {incr first $fanout} {
            lappend groups [lrange $by_y $first [expr {$first + $fanout - 1}]]
        }
    }
    return $groups
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer the scan enable by location, level by level, until the port drives a group alone.
# Repair on the bare net, with some 15,000 loads, rebuilds its Steiner tree after each buffer
# and did not end within 40 minutes of timing-driven placement. The tree's nets stay
# dont_touch through global placement, which removes buffers first and repairs nets as it
# goes, and the stitcher frees them.
set port_net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$port_net getITerms] {centre $iterm}]
set level 0
set nets {}
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [location_groups $loads $fanout] {
        set name "scan_enable_buffer_${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend nets $net
        lappend next [centre [$buffer findITerm A]]
        incr index
    }
    set loads $next
    incr level
}
foreach net $nets {
    $net setDoNotTouch 1
}
puts "Scan: [llength $nets] buffers in $level levels drive scan_en"
