# Clock tree report of ktf

# Time one corner at a time, since a pin's arrival and slew properties give the worst over
# every corner of the session
set corner $::env(TREE_CORNER)
set odb_file [expr {[info exists ::env(TREE_ODB)] ? $::env(TREE_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
define_corners $corner
foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the functional constraints as sign-off does, with the scan controls held
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(KTF_SDC_FILE)
set_propagated_clock [all_clocks]

# Time with placement parasitics, or with the global routes once they exist
set parasitics placement
if {[info exists ::env(TREE_GUIDES)]} {
    if {![grt::have_routes]} {
        read_guides $::env(TREE_GUIDES)
    }
    set parasitics global_routing
}
estimate_parasitics -$parasitics
puts "Tree: $odb_file at $corner, $parasitics parasitics"

source $::env(FLOW_DIR)/port_registers.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc tree_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_arrival {iterm} {
    return [get_property [tree_pin $iterm] arrival_max_rise]
}

proc tree_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Half-perimeter of a net's pins in um
proc tree_wire {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
        return 0.0
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / $::micron}]
}

proc tree_mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Walk the core tree level by level from the clk port through buffers and inverters
set net [[$block findBTerm clk] getNet]
set level_nets [list $net]
set previous_arrival 0.0
set level 0
set gates {}
puts "Tree: core tree levels at $corner (arrival at the buffer outputs, rise, ps)"
puts [format "  %5s %7s %7s %9s %9s %9s %9s %9s" Level Buffers Fanout "Wire um" "Arrival" "Min" "Max" "Stage"]
while {[llength $level_nets]} {
    set next {}
    set buffers 0
    set fanouts {}
    set wires {}
    set arrivals {}
    set masters {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_is_buffer $inst]} {
                set output [ktf_output_iterm $inst]
                set out_net [$output getNet]
                if {$out_net eq "NULL"} {
                    continue
                }
                incr buffers
                dict incr masters [[$inst getMaster] getName]
                lappend fanouts [expr {[llength [$out_net getITerms]] - 1}]
                lappend wires [tree_wire $out_net]
                lappend arrivals [tree_arrival $output]
                lappend next $out_net
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend gates [list $inst $level]
            }
        }
    }
    if {!$buffers} {
        break
    }
    incr level
    set mean [tree_mean $arrivals]
    puts [format "  %5d %7d %7.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $level $buffers [tree_mean $fanouts] \
        [tree_mean $wires] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$mean - $previous_arrival}] $masters]
    set previous_arrival $mean
    set level_nets $next
}

# Sum up each clock gate's own tree: its clock arrival and that of its flops
puts "Tree: clock gates at $corner (gate CLK arrival, then mean and range at its registers, ps)"
foreach entry $gates {
    lassign $entry gate depth
    set gate_arrival [tree_arrival [$gate findITerm CLK]]
    set output [ktf_output_iterm $gate]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set nets [list [$output getNet]]
    set arrivals {}
    set buffers 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[tree_is_buffer $inst]} {
                    set out_net [[ktf_output_iterm $inst] getNet]
                    if {$out_net ne "NULL"} {
                        incr buffers
                        lappend next $out_net
                    }
                } elseif {[ktf_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend arrivals [tree_arrival $iterm]
                }
            }
        }
        set nets $next
    }
    if {![llength $arrivals]} {
        continue
    }
    puts [format "  %-40s after %d buffers at %6.1f, %4d buffers, %5d registers at %6.1f (%6.1f to %6.1f)" \
        [$gate getName] $depth $gate_arrival $buffers [llength $arrivals] [tree_mean $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Find the registers on port paths
set port_registers [ktf_port_registers]

# Compare their clock arrival with the mean of their clock's registers
set limit_share 0.05
foreach clock {clk axi_clk} {
    set mean [mean_clock_arrival $clock $corner]
    set limit [expr {$limit_share * [get_property [get_clocks $clock] period]}]
    set rows {}
    set arrivals {}
    dict for {name port} $port_registers {
        set inst [$block findInst $name]
        set pin [tree_pin [$inst findITerm CLK]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
            continue
        }
        set arrival [ktf_clock_latency $pin $clock $corner]
        lappend arrivals $arrival
        set leaf [[$inst findITerm CLK] getNet]
        lappend rows [list [expr {$arrival - $mean}] $name $port [$leaf getName] \
            {*}[lmap value [$inst getLocation] {expr {$value / $micron}}]]
    }
    set outside 0
    foreach row $rows {
        if {abs([lindex $row 0]) > $limit} {
            incr outside
        }
    }
    puts [format "Tree: %s at %s, mean %.1f ps, %d port registers from %.1f to %.1f ps, %d beyond %.2f ps" \
        $clock $corner $mean [llength $rows] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $outside $limit]
    set rows [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 0])}] {*}$row}]]
    foreach row [lrange $rows 0 19] {
        lassign $row size offset name port leaf x y
        puts [format "  %+7.1f %-40s %-16s %-30s (%.1f, %.1f)" $offset $name $port $leaf $x $y]
    }
}

# Slack in the functional mode at this corner
puts [format "Tree: functional mode at %s, setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Clock slew on every clock pin of a register, clock gate or macro
set slews {}
foreach inst [$block getInsts] {
    set iterm [ktf_clock_iterm $inst]
    if {$iterm eq ""} {
        continue
    }
    lappend slews [list [get_property [tree_pin $iterm] slew_max] [$inst getName] [[$iterm getNet] getName] \
        {*}[lmap value [$inst getLocation] {expr {$value / $micron}}]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach row $slews {
    if {[lindex $row 0] > 60.0} {
        incr over
    }
}
puts [format "Tree: clock slew at %s on %d pins, worst %.1f ps, mean %.1f ps, %d over 60 ps" $corner \
    [llength $slews] [lindex $slews 0 0] [tree_mean [lmap row $slews {lindex $row 0}]] $over]
foreach row [lrange $slews 0 [expr {max(9, $over - 1)}]] {
    puts [format "  %6.1f %-44s %-30s (%.1f, %.1f)" {*}$row]
}
