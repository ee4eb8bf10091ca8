# Keep flops, latches, clock gates and every cell on the clock trees in LVT (the plan's rule:
# LVT gives the flops and clock buffers, SLVT serves critical data paths only)

# Keep timing repair from choosing an SLVT flop, latch or clock gate
proc ktf_bar_slvt_sequential {} {
    set_dont_use [get_lib_cells {*DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_SL *ICG*_ASAP7_75t_SL *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_SL}]
}

# Swap each SLVT cell on a clock tree, and each SLVT flop, to its LVT twin of the same
# footprint. A tree is followed from its port through buffers, inverters and clock gates.
proc ktf_lvt_clock_cells {ports} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$master isCore]} {
                    continue
                }
                set name [$master getName]
                if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} {
                    set lvt [$db findMaster $lvt_name]
                    if {$lvt eq "NULL"} {
                        error "no LVT twin of $name for [$inst getName]"
                    }
                    $inst swapMaster $lvt
                    incr swapped
                }
                if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name] && [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} {
            $inst swapMaster [$db findMaster $lvt_name]
            incr swapped
        }
    }
    puts "LVT: $swapped clock-tree cells and flops swapped from SLVT to LVT"
    return $swapped
}
