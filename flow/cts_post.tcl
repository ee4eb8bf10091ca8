# After the clock trees of ktf: SRAM clocks, domain balance, timing repair

set block [ord::get_db_block]

proc ktf_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The driver of a net: a port name, or an instance
proc ktf_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return [list none {}]
}

# The port that drives a clock net through buffers and inverters alone, or "" behind a gate
proc ktf_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [ktf_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "inst" || ![ktf_is_buffer $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Add a clock buffer fed from a net that drives the given pins on a net of its own. The tree is
# edited in the database directly, since insert_buffer refuses loads moved since the last
# parasitics estimate. Detailed placement at the end legalizes the buffer.
proc ktf_add_clock_buffer {name master from_net loads x y} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from_net
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Give each SRAM clock pin a buffer of its own at the pin, driven from the input of the nearest
# leaf buffer of the register tree of its own clock. A leaf is a net driven by a tree
# buffer that clocks flops and is reached from the port through buffers alone, so not behind a
# clock gate. Each macro's clk pin loads 25 fF, and two of them on one leaf net slowed its
# edge past 100 ps at TT.
set leaves {}
foreach net [$block getNets] {
    lassign [ktf_driver $net] kind driver
    if {$kind ne "inst" || ![ktf_is_buffer $driver] || ![string match clkbuf* [$driver getName]]} {
        continue
    }
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set clocks_flops 1
            break
        }
    }
    if {!$clocks_flops} {
        continue
    }
    set port [ktf_clock_port $net]
    if {$port ne ""} {
        dict lappend leaves $port [list [[$driver findITerm A] getNet] [$driver getLocation]]
    }
}
set sram_index 0
foreach entry $::ktf_sram_clocks {
    lassign $entry name root
    set macro [$block findInst $name]
    set iterm [$macro findITerm clk]
    if {![dict exists $leaves $root]} {
        error "no register-tree leaf of $root for $name"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net location
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    ktf_add_clock_buffer ktf_sram_clock_$sram_index BUFx12_ASAP7_75t_L $best [list $iterm] \
        [expr {$pin_x / $micron}] [expr {$pin_y / $micron}]
    puts [format "Clock: %s clk on its own buffer from %s, %.1f um from the pin" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr sram_index
}

# Flops and clock-tree cells in LVT, before the trees are measured and repaired
source $::env(FLOW_DIR)/lvt_clock.tcl
ktf_lvt_clock_cells {clk axi_clk}
ktf_bar_slvt_sequential

# Time with the built trees: port budgets follow the trees' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(KTF_SDC_FILE)

source $::env(FLOW_DIR)/port_registers.tcl


proc ktf_driver_buffer {net} {
    lassign [ktf_driver $net] kind driver
    if {$kind eq "inst" && [ktf_is_buffer $driver]} {
        return $driver
    }
    return NULL
}

# Sharpen the clock at every clock pin over 60 ps of slew at SS. Sign-off holds the pins to
# 60 ps at TT, which is about 10% faster. The first pass upsizes the nets' drivers. The second
# moves the slow pins of each net that is still slow to a buffer of their own at their centre,
# fed from the net above, so that their arrival stays near that of the net they leave.
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set split_index 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set slow_nets {}
    set slow_pins 0
    foreach inst [$block getInsts] {
        set iterm [ktf_clock_iterm $inst]
        if {$iterm eq ""} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > 60.0} {
            incr slow_pins
            dict lappend slow_nets [[$iterm getNet] getName] $iterm
        }
    }
    puts "Clock: slew pass $pass, $slow_pins clock pins over 60 ps at SS on [dict size $slow_nets] nets"
    if {$pass == 3 || !$slow_pins} {
        break
    }
    dict for {net_name pins} $slow_nets {
        set driver [ktf_driver_buffer [$block findNet $net_name]]
        if {$driver eq "NULL"} {
            puts "Clock: $net_name is not driven by a buffer, left as it is"
            continue
        }
        if {$pass == 1} {
            set size [lsearch -exact $sizes [[$driver getMaster] getName]]
            if {$size >= 0 && $size < [llength $sizes] - 1} {
                $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            }
            puts "Clock: $net_name, [llength $pins] slow pins, driver [$driver getName] now [[$driver getMaster] getName]"
            continue
        }
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set x [expr {$x / [llength $pins] / $micron}]
        set y [expr {$y / [llength $pins] / $micron}]
        ktf_add_clock_buffer ktf_clock_split_$split_index BUFx12_ASAP7_75t_L [[$driver findITerm A] getNet] $pins $x $y
        puts "Clock: $net_name, [llength $pins] slow pins moved to ktf_clock_split_$split_index"
        incr split_index

        # Remove the old driver once it drives nothing
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
}

# Delay the registers on port paths that are clocked early, so that they lie within a band
# around their clock's mean arrival at SS, from which the port budgets count. Sign-off allows
# 5% of the period, and the band keeps 10 ps of it for the step to routed clocks. Each group of
# early registers on one clock net is fed through a buffer of its own at its centre, one more
# on each pass. Feeding early registers from the net above their leaf buffer loaded those
# nets, and more port registers ended up late than before.
#
# Late registers are lifted one level of the tree. Behind a clock gate, the gate's clock pin
# goes up onto the input net of the buffer that drives it, since a gated branch ends a level
# or two below its gate. Elsewhere the register's leaf buffer goes up the same way, with the
# other registers of its leaf. A lift that would leave the group early by more than the band
# is not made.
set port_registers [ktf_port_registers]

# The clock gate ahead of a register's clock pin, reached through buffers and inverters
# alone, or NULL
proc ktf_gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [ktf_driver $net] kind driver
        if {$kind ne "inst"} {
            return NULL
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![ktf_is_buffer $driver]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

set balance_index 0
foreach clock {clk axi_clk} {
    set band [expr {0.05 * [get_property [get_clocks $clock] period] - 10.0}]
    for {set pass 1} {$pass <= 4} {incr pass} {
        # Group the early registers by clock net
        set mean [mean_clock_arrival $clock slow]
        set groups {}
        set late_cells {}
        set worst 0.0
        dict for {name port} $port_registers {
            set iterm [[$block findInst $name] findITerm CLK]
            set pin [sta::find_pin "$name/CLK"]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
                continue
            }
            set offset [expr {[ktf_clock_latency $pin $clock slow] - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            if {$offset < -$band} {
                dict lappend groups [[$iterm getNet] getName] [list $iterm $offset]
            } elseif {$offset > $band} {
                set lifted [ktf_gate_above $iterm]
                if {$lifted eq "NULL"} {
                    set lifted [ktf_driver_buffer [$iterm getNet]]
                }
                if {$lifted eq "NULL"} {
                    puts "Clock: $name is late but has no buffer or gate to lift, left as it is"
                } else {
                    dict lappend late_cells [$lifted getName] $offset
                }
            }
        }
        puts [format "Clock: %s port registers, pass %d, mean %.1f ps, worst %.1f ps, %d groups earlier than -%.1f ps, %d cells to lift for registers later than +%.1f ps" \
            $clock $pass $mean $worst [dict size $groups] $band [dict size $late_cells] $band]
        if {$pass == 4 || (![dict size $groups] && ![dict size $late_cells])} {
            break
        }

        # Lift each late gate or leaf buffer onto the net above its driver
        dict for {cell_name offsets} $late_cells {
            set cell [$block findInst $cell_name]
            set clock_pin [$cell findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$cell findITerm A]
            }
            set driver [ktf_driver_buffer [$clock_pin getNet]]
            if {$driver eq "NULL"} {
                puts "Clock: $cell_name is late but is not driven by a buffer, left as it is"
                continue
            }
            set above [[$driver findITerm A] getNet]
            if {$above eq "NULL" || [ktf_clock_port $above] eq ""} {
                puts "Clock: $cell_name is late but has no tree net above its driver, left as it is"
                continue
            }
            set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            set stage [expr {[ktf_iterm_latency $clock_pin $clock] - [ktf_iterm_latency [$driver findITerm A] $clock]}]
            if {$offset - $stage < -$band} {
                puts [format "Clock: %s at %+.1f ps, a lift of %.1f ps would leave it early, left as it is" \
                    $cell_name $offset $stage]
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $above
            puts [format "Clock: %s at %+.1f ps for %d registers, lifted by %.1f ps from %s to %s" \
                $cell_name $offset [llength $offsets] $stage [[[$driver findITerm Y] getNet] getName] [$above getName]]
        }

        dict for {net_name members} $groups {
            set net [$block findNet $net_name]
            set offset [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]
            set offset [expr {$offset / [llength $members]}]
            set x 0
            set y 0
            foreach member $members {
                lassign [[[lindex $member 0] getInst] getLocation] member_x member_y
                incr x $member_x
                incr y $member_y
            }
            set micron [expr {double([$block getDbUnitsPerMicron])}]
            set x [expr {$x / [llength $members] / $micron}]
            set y [expr {$y / [llength $members] / $micron}]
            set loads [lmap member $members {lindex $member 0}]

            # Drive the group from a buffer of its own on that net
            ktf_add_clock_buffer ktf_port_balance_$balance_index BUFx8_ASAP7_75t_L $net $loads $x $y
            puts [format "Clock: ktf_port_balance_%d at %+.1f ps for %d registers, fed from %s" $balance_index \
                $offset [llength $members] [$net getName]]
            incr balance_index
        }
        estimate_parasitics -placement
    }
}
read_sdc $::env(KTF_SDC_FILE)

# Balance the control domain's tree to the core tree's mean: each buffer ahead of the
# axi_clk tree adds its delay to every control register alike
set core_mean [mean_clock_arrival clk slow]
set control_mean [mean_clock_arrival axi_clk slow]
puts [format "Clock: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" $core_mean $control_mean]
set added 0
set start_mean $control_mean
set per_buffer 0.0
set block_micron [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm axi_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $block_micron}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $block_micron + 2.0}]
while {$core_mean - $control_mean > 10.0 && $added < 40} {
    # Add one buffer first, then as many as the measured delay of one calls for
    set count 1
    if {$per_buffer > 0} {
        set count [expr {max(1, int(($core_mean - $control_mean) / $per_buffer))}]
    }

    # Put each buffer at the port, ahead of the whole tree
    for {set index 0} {$index < $count} {incr index} {
        set port_net [[$block findBTerm axi_clk] getNet]
        insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $port_x $port_y] \
            -buffer_name ktf_axi_balance_$added -net_name ktf_axi_balance_net_$added
        incr added
    }
    estimate_parasitics -placement
    set control_mean [mean_clock_arrival axi_clk slow]
    set per_buffer [expr {($control_mean - $start_mean) / $added}]
    puts [format "Clock: %d balance buffers, axi_clk mean %.1f ps, %.1f ps a buffer" $added $control_mean $per_buffer]
    if {$per_buffer <= 0} {
        error "a balance buffer on axi_clk added no delay"
    }
}
puts [format "Clock: %d balance buffers on axi_clk; mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" \
    $added $core_mean $control_mean]
if {$added} {
    read_sdc $::env(KTF_SDC_FILE)
}

# Order the scan chains by leaf before the hold repair sees their links
source $::env(FLOW_DIR)/scan_leaves.tcl
ktf_order_chains_by_leaf [file join $::env(RESULTS_DIR) scan_chains.txt] \
    [file join $::env(RESULTS_DIR) 4_scan_chains.txt]
estimate_parasitics -placement

# Repair setup and hold with the trees in, then legalize
repair_timing_helper
source $::env(FLOW_DIR)/closure_reports.tcl
ktf_report_hold_buffers "after the clock tree"
ktf_lvt_clock_cells {clk axi_clk}
detailed_placement
check_placement -verbose
