# Threshold-voltage swaps on a routed block of ktf
# The LVT and SLVT flavours of a cell share their outline and pin shapes, so a swap between
# them changes no wire. Flops, latches, clock gates and every cell on a clock net stay LVT
# (the plan's rule: LVT gives the flops and clock buffers, SLVT serves critical data paths).

# The SLVT twin of an LVT data cell, or "" for a cell that must stay as it is
proc ktf_slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|FILL|DECAP|TIE)} $base]} {
        return ""
    }
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# The database instances on a timing path, in path order
proc ktf_path_instances {path} {
    set instances {}
    foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set inst [$pin getInst]
        if {[lsearch -exact $instances $inst] < 0} {
            lappend instances $inst
        }
    }
    return $instances
}

# Swap the LVT data cells on every path at SS with less than the margin of setup slack to
# SLVT, round by round until no such path has a cell left to swap. Returns a dict of the
# swapped instances' names and their former masters.
proc ktf_swap_setup_vt {margin rounds} {
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                       -group_path_count 5000 -endpoint_path_count 1]
        set count 0
        foreach path $paths {
            foreach inst [ktf_path_instances $path] {
                set twin [ktf_slvt_twin $inst]
                if {$twin eq ""} {
                    continue
                }
                dict set swapped [$inst getName] [[$inst getMaster] getName]
                $inst swapMaster $twin
                incr count
            }
        }
        puts [format "VT swap round %d: %d paths under %.1f ps at SS, %d cells to SLVT, setup now %.1f ps" \
                  $round [llength $paths] $margin $count [worst_slack -corner slow -max]]
        if {!$count} {
            break
        }
    }
    return $swapped
}

# Give a swapped cell back its LVT master where it lies on a path short of the hold margin at
# either corner. Returns the number of cells given back.
proc ktf_unswap_hold_vt {swapped margin} {
    set block [ord::get_db_block]
    set restored 0
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                          -group_path_count 5000 -endpoint_path_count 1] {
            foreach inst [ktf_path_instances $path] {
                set name [$inst getName]
                if {[dict exists $swapped $name]
                    && [[$inst getMaster] getName] ne [dict get $swapped $name]} {
                    $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
                    incr restored
                }
            }
        }
    }
    return $restored
}

# Count SLVT cells among the block's logic cells (no taps, fill or decaps)
proc ktf_slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAP|FILL|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}
