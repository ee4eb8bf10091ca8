# Bookkeeping of an ECO round on a routed block of ktf: what the edits change, the
# legalization of the changed cells alone, and the wires that the router must redo.
# flow/eco.tcl and flow/eco_route.tcl keep inline copies of these steps from before they were
# procedures, since editing them would build the first ECO's stage again.

# Count the violations of a detailed-route report
proc ktf_route_violations {report} {
    if {![file exists $report]} {
        return -1
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Each cell's master, location, orientation and status, and each net's pin count
proc ktf_eco_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
    return [list $cells $pins]
}

# The sliced registers and their masters. They are fixed, and their neighbours are locked
# for the legalization, so a register that a repair enlarges would overlap them.
proc ktf_eco_sliced {} {
    set sliced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend sliced [list $inst [$inst getMaster]]
        }
    }
    return $sliced
}

proc ktf_eco_restore_sliced {sliced} {
    set restored 0
    foreach entry $sliced {
        lassign $entry inst master
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "ECO: $restored of [llength $sliced] sliced registers given back their sizes"
}

# The cell's name without its threshold-voltage suffix (_L, _R, _SL). The flavours of one
# cell share their outline and pin shapes, so a swap between them needs no new wires.
proc ktf_eco_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# Legalize the new and resized cells alone: every cell that kept its master (or swapped
# flavour only) and was placed is locked for the placer
proc ktf_eco_legalize {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            continue
        }
        lassign [dict get $cells $name] master location orient status
        if {[ktf_eco_footprint $master] eq [ktf_eco_footprint [[$inst getMaster] getName]]
            && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The nets whose pins changed or moved since the snapshot: nets of new, moved or resized
# cells, and nets that gained or lost pins. A flavour swap in place moves no pin.
proc ktf_eco_touched_nets {cells pins} {
    set block [ord::get_db_block]
    set touched {}
    set swaps 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name]} {
            lassign [dict get $cells $name] master location orient
            if {[list $master $location $orient] eq $now} {
                continue
            }
            if {$location eq [lindex $now 1] && $orient eq [lindex $now 2]
                && [ktf_eco_footprint $master] eq [ktf_eco_footprint [lindex $now 0]]} {
                incr swaps
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    puts "ECO: $swaps cells swapped flavour in place and keep their wires"
    return $touched
}

# Insert one buffer at a time ahead of each endpoint still short of the hold margin at
# either corner, where setup at SS has room for it
proc ktf_eco_mend_hold {margin rounds setup_room} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
                dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
            }
        }
        puts "ECO: hold mend round $round, [dict size $endpoints] endpoints under $margin ps"
        set inserted 0
        dict for {name pin} $endpoints {
            set setup [find_timing_paths -path_delay max -corner slow -to $pin]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $setup_room} {
                puts "ECO: $name left short of hold, setup slack [get_property [lindex $setup 0] slack] ps"
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name ktf_eco2_hold_$added -net_name ktf_eco2_hold_net_$added
            incr added
            incr inserted
        }
        if {!$inserted} {
            break
        }
    }
    puts "ECO: $added hold mend buffers"
}
