# Scan chain order by clock-tree leaf

source $::env(FLOW_DIR)/scan_trace.tcl

proc ktf_leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ktf_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Visit items {name x y} from the one nearest the point, always to the nearest left
proc ktf_nearest_tour {items x y} {
    set tour {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend tour $item
        set items [lreplace $items $best $best]
        lassign $item name x y
    }
    return $tour
}

# Count the links whose two flops share a leaf, and their Manhattan length in um
proc ktf_link_summary {chains} {
    set block [ord::get_db_block]
    set links 0
    set shared 0
    set length 0
    dict for {chain names} $chains {
        set previous ""
        foreach name $names {
            set inst [$block findInst $name]
            if {$previous ne ""} {
                incr links
                if {[ktf_leaf_of $previous] eq [ktf_leaf_of $inst]} {
                    incr shared
                }
                lassign [ktf_center $previous] x0 y0
                lassign [ktf_center $inst] x1 y1
                incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
        }
    }
    return [list $links $shared [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# Order the flops of each chain again now that the tree is built: the leaves of one chain in
# a tour from its input, and the flops of each leaf together. A link between two leaves sees
# the skew between them, and most hold buffers after the tree sat on such links.
proc ktf_order_chains_by_leaf {chain_file output_file} {
    set block [ord::get_db_block]

    # Chains as stitched after placement
    set chains {}
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
        lassign [split $line] chain position name
        dict lappend chains $chain $name
    }
    close $file
    lassign [ktf_link_summary $chains] links shared length
    puts [format "Scan: %d links, %d within a leaf, %.0f um, before ordering by leaf" $links $shared $length]

    set ordered {}
    set link_buffers {}
    dict for {chain names} $chains {
        set flops [lmap name $names {$block findInst $name}]
        if {"NULL" in $flops} {
            error "chain $chain names a flop that is not in the block"
        }

        # Find the chain's input net and the buffers on its links, which the new order leaves
        # without a load where they drive nothing else
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set tail_buffer [$block findInst "scan_out_buffer_$chain"]
        if {$tail_buffer eq "NULL"} {
            error "chain $chain has no scan_out buffer"
        }
        set previous ""
        foreach flop [concat $flops [list $tail_buffer]] {
            set pin [expr {$flop eq $tail_buffer ? "A" : "SI"}]
            set net [[$flop findITerm $pin] getNet]
            if {$previous ne ""} {
                while {$net ne [[$previous findITerm QN] getNet]} {
                    set driver [net_driver $net]
                    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                        error "chain $chain has no buffered link from [$previous getName] to [$flop getName]"
                    }
                    lappend link_buffers [$driver getInst]
                    set net [[[$driver getInst] findITerm A] getNet]
                }
            }
            set previous $flop
        }

        # Group the flops by leaf, and visit the leaves from the chain's first flop
        set groups {}
        foreach flop $flops {
            dict lappend groups [ktf_leaf_of $flop] $flop
        }
        set leaves {}
        dict for {leaf members} $groups {
            set sum_x 0
            set sum_y 0
            foreach flop $members {
                lassign [ktf_center $flop] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $members]
            lappend leaves [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        lassign [ktf_center [lindex $flops 0]] x y
        set order {}
        foreach leaf [ktf_nearest_tour $leaves $x $y] {
            set items [lmap flop [dict get $groups [lindex $leaf 0]] {list $flop {*}[ktf_center $flop]}]
            foreach item [ktf_nearest_tour $items $x $y] {
                lappend order [lindex $item 0]
                lassign $item flop x y
            }
        }

        # Stitch in the new order
        set previous $head
        foreach flop $order {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set input [$tail_buffer findITerm A]
        $input disconnect
        $input connect $previous
        dict set ordered $chain [lmap flop $order {$flop getName}]
    }

    # Take out the link buffers that drive nothing now
    set removed 0
    foreach buffer $link_buffers {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts "Scan: [llength $link_buffers] buffers on the old links, $removed of them left without a load and removed"

    lassign [ktf_link_summary $ordered] links shared length
    puts [format "Scan: %d links, %d within a leaf, %.0f um, after ordering by leaf" $links $shared $length]

    set file [open $output_file w]
    dict for {chain names} $ordered {
        set position 0
        foreach name $names {
            puts $file "$chain $position $name"
            incr position
        }
    }
    close $file
    puts "Scan: chain order written to $output_file"
}
