# Macro legality check of ktf

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set failures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    if {[llength $problems]} {
        puts "Illegal macro $name: [join $problems {, }]"
        incr failures
    }
}
if {[llength $macros] != 10} {
    puts "Expected 10 macros, found [llength $macros]"
    incr failures
}
if {$failures} {
    error "macro placement has $failures problems"
}
puts "Macro placement: [llength $macros] macros legal"
