# Clock and port edits of the timing ECO on the routed block of ktf
# They run with the routed parasitics read and the functional mode in force, and need
# port_registers.tcl and the sign-off SDC's mean_clock_arrival.

# A point 2 um inside the core from the middle of a port's pin, for a cell that the
# legalizer then puts in a row
proc ktf_inside_core {bterm} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set x [expr {min(max($x, [$core xMin] / $micron + 2.0), [$core xMax] / $micron - 2.0)}]
    set y [expr {min(max($y, [$core yMin] / $micron + 2.0), [$core yMax] / $micron - 2.0)}]
    return [list $x $y]
}

# The output pin of a net's driving instance, or NULL
proc ktf_eco_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Where a clock net hangs in its tree: the port, clock gate or other cell above the buffers
# that lead to it, and how many buffers lie between. Nets behind an inverter get no place.
proc ktf_tree_place {net} {
    set depth 0
    while {$depth < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $depth]
            }
        }
        set driver [ktf_eco_driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            if {[regexp {^(INV|CKINV)} $master]} {
                return ""
            }
            return [list [$inst getName] $depth]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        incr depth
    }
    return ""
}

proc ktf_iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Latency of a clock net's driver output at SS, or "" without one
proc ktf_net_latency {net clock} {
    set driver [ktf_eco_driver_iterm $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[catch {ktf_clock_latency $pin $clock slow} latency]} {
        return ""
    }
    return $latency
}

# A clock buffer at a point, fed from one net and driving one pin
set ::ktf_eco_clock_leaves 0
proc ktf_add_eco_clock_buffer {name master from_net iterm x y} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from_net
    [$inst findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Move register clock pins that the routed tree serves badly onto a nearer leaf of the same
# branch: pins over the clock slew limit at SS (sign-off holds clock pins to 60 ps at TT, and
# SS is the slower corner) and port registers more than the band from their clock's mean.
# The tree builder left some registers 40 to 64 um from their leaf buffer, and the routed
# wire then slows their clock. A leaf counts as the same branch when it has the same port or
# gate above it and as many buffers between; it must lie less than half as far from the pin,
# within 20 um, with its driver's latency within 15 ps of the old leaf's. A pin with no such
# leaf gets a buffer of its own beside it, fed from the net above its leaf buffer.
proc ktf_reattach_clock_sinks {max_slew} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]

    # Index the leaves of each branch
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [ktf_eco_driver_iterm $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set place [ktf_tree_place $net]
        if {$place ne ""} {
            dict lappend leaves $place $net
        }
    }

    # Pick the pins
    set chosen {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $max_slew} {
            dict set chosen [get_full_name $pin] [format "slew %.1f ps at SS" $slew]
        }
    }
    set port_registers [ktf_port_registers]
    foreach clock {clk axi_clk} {
        set band [expr {0.05 * [get_property [get_clocks $clock] period] - 5.0}]
        set mean [mean_clock_arrival $clock slow]
        dict for {name port} $port_registers {
            set pin [sta::find_pin "$name/CLK"]
            if {$pin eq "" || [llength [get_property $pin clocks]] != 1
                || [get_full_name [get_property $pin clocks]] ne $clock} {
                continue
            }
            set offset [expr {[ktf_clock_latency $pin $clock slow] - $mean}]
            if {abs($offset) > $band} {
                dict set chosen "$name/CLK" [format "%+.1f ps from the %s mean at SS" $offset $clock]
            }
        }
    }

    set moved 0
    dict for {name reason} $chosen {
        set pin [sta::find_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        set place [ktf_tree_place $net]
        set driver [ktf_eco_driver_iterm $net]
        if {$place eq "" || $driver eq "NULL" || ![dict exists $leaves $place]} {
            puts "Clock ECO: $name ($reason) is on no buffered leaf, left as it is"
            continue
        }
        lassign [ktf_iterm_xy $iterm] x y
        lassign [ktf_iterm_xy $driver] driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $micron}]
        set latency [ktf_net_latency $net $clock]
        set best NULL
        set best_distance [expr {min(20.0, $distance / 2.0)}]
        foreach other [dict get $leaves $place] {
            if {$other eq $net} {
                continue
            }
            lassign [ktf_iterm_xy [ktf_eco_driver_iterm $other]] other_x other_y
            set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / $micron}]
            if {$other_distance >= $best_distance} {
                continue
            }
            set other_latency [ktf_net_latency $other $clock]
            if {$latency eq "" || $other_latency eq "" || abs($other_latency - $latency) > 15.0} {
                continue
            }
            set best $other
            set best_distance $other_distance
        }
        if {$best eq "NULL"} {
            # Give the pin a buffer of its own beside it, fed from the net above its leaf
            # buffer, so that the long leaf wire no longer delays it
            set above [[[$driver getInst] findITerm A] getNet]
            if {![string match BUF* [[[$driver getInst] getMaster] getName]] || $above eq "NULL"} {
                puts [format "Clock ECO: %s (%s), %.1f um from its leaf %s, has no nearer leaf and no net above, left as it is" \
                    $name $reason $distance [$net getName]]
                continue
            }
            set buffer_name ktf_eco_clock_leaf_$::ktf_eco_clock_leaves
            incr ::ktf_eco_clock_leaves
            ktf_add_eco_clock_buffer $buffer_name BUFx4_ASAP7_75t_L $above $iterm \
                [expr {$x / $micron}] [expr {$y / $micron}]
            incr moved
            puts [format "Clock ECO: %s (%s), %.1f um from its leaf %s with no nearer leaf of its branch, now on %s fed from %s" \
                $name $reason $distance [$net getName] $buffer_name [$above getName]]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "Clock ECO: %s (%s) moved from %s, %.1f um away, to %s, %.1f um away" \
            $name $reason [$net getName] $distance [$best getName] $best_distance]
    }
    puts "Clock ECO: $moved of [dict size $chosen] clock pins moved to a nearer leaf"
    return $moved
}

# Balance the control domain's tree to the core tree's mean at SS with the routed clocks: each
# buffer at the axi_clk port adds its delay to every control register alike. One buffer
# added 24 ps at the tree. The new nets have no extracted parasitics, so the count comes from
# the measured difference and that delay, and the sign-off views measure the result.
proc ktf_balance_control_tree {per_buffer} {
    set block [ord::get_db_block]
    set core_mean [mean_clock_arrival clk slow]
    set control_mean [mean_clock_arrival axi_clk slow]
    set count [expr {max(0, int(round(($core_mean - $control_mean) / $per_buffer)))}]
    puts [format "Clock ECO: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps, %d buffers of %.1f ps to add at axi_clk" \
        $core_mean $control_mean $count $per_buffer]
    set location [ktf_inside_core [$block findBTerm axi_clk]]
    for {set index 0} {$index < $count} {incr index} {
        set port_net [[$block findBTerm axi_clk] getNet]
        insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
            -buffer_name ktf_eco_axi_balance_$index -net_name ktf_eco_axi_balance_net_$index
        # The new buffer is the port net's one load now
        set loads [[[$block findBTerm axi_clk] getNet] getITerms]
        if {[llength $loads] != 1} {
            error "insert_buffer left [llength $loads] loads on the axi_clk port net"
        }
        set buffer [[lindex $loads 0] getInst]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts "Clock ECO: [$buffer getName] ([[$buffer getMaster] getName]) added at the axi_clk port"
    }
    return $count
}

# Put a buffer behind each data input port that meets logic directly, not through buffers
# or inverters alone. Scan stitching joins
# the scan_in ports to their first flops after the flow has buffered the ports; sign-off wants
# a buffer or pad between every port and the logic.
proc ktf_buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $name in {clk axi_clk} || $net eq "NULL"
            || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [$net getITerms]
        set logic {}
        foreach iterm $loads {
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend logic $iterm
            }
        }
        if {![llength $logic]} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [ktf_inside_core $bterm] \
            -buffer_name ktf_eco_port_$added -net_name ktf_eco_port_net_$added
        # insert_buffer moves the port onto a net of its own
        set now [[$bterm getNet] getITerms]
        if {[llength $now] != 1} {
            error "insert_buffer left [llength $now] loads on the net of port $name"
        }
        puts "Port ECO: $name drove [llength $logic] of its [llength $loads] loads directly, now through [[[lindex $now 0] getInst] getName]"
        incr added
    }
    puts "Port ECO: $added input ports given a buffer"
    return $added
}
