# Final layout targets of ktf

set ::check_failures 0
set ::check_root [file dirname [file dirname [file normalize [info script]]]]

proc judge {passed label detail} {
    if {$passed} {
        puts "PASS $label: $detail"
    } else {
        puts "FAIL $label: $detail"
        incr ::check_failures
    }
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc percent {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

foreach name {CHECK_ODB FLOW_HOME} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

# Read the slow libraries of both flavours and the SRAMs, then the database
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob [file join $library_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]]
    }
}
lappend libraries [file join $library_dir fakeram_256x64.lib] [file join $library_dir fakeram7_64x256.lib]
define_corners slow
foreach library $libraries {
    read_liberty -corner slow $library
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
puts "Checking [$block getName] in [file tail $::env(CHECK_ODB)] against its final layout targets"

# Sort the instances into standard cells, physical cells and macros
set cells 0
set cell_area 0.0
set slvt 0
set slvt_flops 0
set macros 0
set macro_area 0.0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || ![string match CORE* $type]} {
        dict incr left_out $type
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
            if {[regexp {^(DFF|SDF)} [$master getName]]} {
                incr slvt_flops
            }
        }
    }
}
set skipped [join [lmap {type count} $left_out {list $count $type}] ", "]
puts "Standard cells: $cells instances of CORE-class masters with buffers, clock and tie cells,\
 left out $macros macros and [expr {$skipped eq "" ? "no physical cells" : $skipped}]"

# SLVT share
judge [expr {$cells > 0 && [percent $slvt $cells] <= 25}] "SLVT share" \
    [format "%d of %d standard cells are *_ASAP7_75t_SL (%.1f%%), at most 25%%" $slvt $cells [percent $slvt $cells]]

# Add up the signal wiring per layer from the routed wires. Supply nets may use any layer.
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]
set lengths {}
set vias {}
set supply_shapes {}
set high_nets {}
set high_shapes 0
set routed 0
set unrouted 0
set levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set levels [$layer getName] [$layer getRoutingLevel]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? "vias" : [[$box getTechLayer] getName]}]
                dict incr supply_shapes $layer
            }
        }
        continue
    }

    # Count special wiring on a signal net as wiring too
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend found [[$via getTopLayer] getName]
            } else {
                lappend found [[$box getTechLayer] getName]
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength $found]} {
            incr unrouted
        }
    } else {
        incr routed
        $decoder begin $wire
        set layer ""
        set last {}
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {![dict exists $opcodes $opcode]} {
                continue
            }
            switch [dict get $opcodes $opcode] {
                PATH - JUNCTION - SHORT - VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set last {}
                }
                POINT - POINT_EXT {
                    set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                    if {[llength $last]} {
                        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                        lappend found $layer
                    }
                    set last $point
                }
                VIA - TECH_VIA {
                    set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                    set bottom [[$via getBottomLayer] getName]
                    set top [[$via getTopLayer] getName]
                    dict incr vias $bottom
                    lappend found $top
                    set layer [[$decoder getLayer] getName]
                }
                RECT {
                    lappend found $layer
                }
            }
        }
    }

    # Flag wiring that reaches M8 or M9
    set high 0
    foreach layer $found {
        if {[dict exists $levels $layer] && [dict get $levels $layer] > 7} {
            incr high
        }
    }
    if {$high} {
        incr high_shapes $high
        lappend high_nets [$net getName]
    }
}

# Report the signal wiring per layer
set total 0
foreach layer [dict keys $levels] {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    set count [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
    set total [expr {$total + $length}]
    puts [format "Signal wiring on %-3s %12.1f um, %7d vias up" $layer [um $length] $count]
}
puts [format "Signal wiring in all %.1f um over %d routed nets, %d nets with pins and no wire" [um $total] $routed $unrouted]
set supply_layers {}
foreach layer [concat [dict keys $levels] vias] {
    if {[dict exists $supply_shapes $layer]} {
        lappend supply_layers "$layer [dict get $supply_shapes $layer]"
    }
}
puts "Supply shapes: [join $supply_layers ", "]"

judge [expr {$routed > 0 && $total > 0 && !$high_shapes}] "signal layers" \
    [expr {$routed == 0 ? "no routed signal wire in the database" : \
        "$high_shapes segments, vias or patches of [llength $high_nets] signal nets on M8 or M9[expr {[llength $high_nets] ? ", such as [lindex $high_nets 0]" : ""}], target M1 to M7"}]

# Utilization and outline
set core_area [expr {[$core_box dx] * double([$core_box dy])}]
set utilization [percent [expr {$cell_area + $macro_area}] $core_area]
set micron_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
judge [expr {$cells > 0 && $utilization <= 75}] "utilization" \
    [format "%.1f%% of the %.0f um2 core, standard cells %.0f um2 and macros %.0f um2; 54%% at the start, at most 75%%" \
    $utilization [expr {$core_area / $micron_area}] [expr {$cell_area / $micron_area}] [expr {$macro_area / $micron_area}]]

set aspect [expr {[$core_box dy] / double([$core_box dx])}]
judge [expr {abs($aspect / (2.0 / 3) - 1) <= 0.05}] "aspect ratio" \
    [format "core %.2f x %.2f um, height/width %.3f, die %.2f x %.2f um, target 0.667 within 5%%" \
    [um [$core_box dx]] [um [$core_box dy]] $aspect [um [$die_box dx]] [um [$die_box dy]]]

# Follow each clock port forward through buffers, inverters and clock gates
proc clock_tree {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set tree [dict create buffers {} gates {} loads {} drivers [list $port] direct 0 depth 0]
    set seen {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {[llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $name]} {
                    set kind buffers
                    set output_pin Y
                } elseif {[string match ICG* $name]} {
                    set kind gates
                    set output_pin GCLK
                } else {
                    if {$depth == 0} {
                        dict incr tree direct
                    }
                    continue
                }

                # Keep the tree builder's dummy loads, whose outputs are open, apart
                set output [[$inst findITerm $output_pin] getNet]
                if {$output eq "NULL"} {
                    dict lappend tree loads $inst
                    continue
                }
                dict lappend tree $kind $inst
                if {![dict exists $seen $output]} {
                    dict lappend tree drivers "[$inst getName]/$output_pin"
                    lappend next $output
                }
            }
        }
        set nets $next
        dict set tree depth $depth
    }
    return $tree
}

set trees {}
set slvt_clock_cells 0
set slvt_loads 0
foreach clock {clk axi_clk} {
    set tree [clock_tree $clock]
    dict set trees $clock $tree
    if {[dict size $tree]} {
        foreach inst [concat [dict get $tree buffers] [dict get $tree gates]] {
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt_clock_cells
            }
        }
        foreach inst [dict get $tree loads] {
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt_loads
            }
        }
    }
}

# Flops and every cell on the clock trees stay LVT
judge [expr {!$slvt_flops && !$slvt_clock_cells && !$slvt_loads}] "LVT flops and clock cells" \
    "$slvt_flops SLVT flops, $slvt_clock_cells SLVT buffers or gates and $slvt_loads SLVT dummy loads in the clock trees, target none"

# Time the functional mode at SS with the built trees, scan and test held off
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
set timed 0
if {[info exists ::env(CHECK_SPEF)] && ![file exists $::env(CHECK_SPEF)]} {
    judge 0 "clock parasitics" "$::env(CHECK_SPEF) not found"
} else {
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        puts "Parasitics: extracted, read from [file tail $::env(CHECK_SPEF)]"

        # Find the drivers that the SPEF leaves without parasitics, and those of them in a clock tree
        set clock_drivers {}
        dict for {clock tree} $trees {
            if {[dict size $tree]} {
                foreach driver [dict get $tree drivers] {
                    dict set clock_drivers [string map {\\ {}} $driver] 1
                }
            }
        }
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set listing [sta::redirect_string_end]
        set bare {}
        set bare_clock {}
        foreach line [split $listing \n] {
            set name [string map {\\ {}} [string trim $line]]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            lappend bare $name
            if {[dict exists $clock_drivers $name]} {
                lappend bare_clock $name
            }
        }
        judge [expr {[dict size $clock_drivers] > 0 && ![llength $bare_clock]}] "clock parasitics" \
            "[llength $bare] drivers without parasitics, [llength $bare_clock] of them among [dict size $clock_drivers] clock-tree drivers[expr {[llength $bare_clock] ? ", such as [lindex $bare_clock 0]" : ""}]"
    } else {
        source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
        estimate_parasitics -placement
        puts "Parasitics: estimated from placement with the platform's layer RC, no CHECK_SPEF given"
    }
    if {[catch {read_sdc [file join $::check_root flow ktf_func.sdc]} message]} {
        judge 0 "clock constraints" "ktf_func.sdc fails to read: $message"
    } else {
        set timed 1
    }
}

if {!$timed} {
    judge 0 "clock balance" "not measured"
} else {
    set_propagated_clock [all_clocks]
    sta::find_timing_cmd 1

    # Take each register clock pin's latency at its active edge, midway between early and late
    set sram_masters {fakeram_256x64 fakeram7_64x256}
    set latencies {}
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set transition ""
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} {
                set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
        if {$transition eq ""} {
            continue
        }

        set early {}
        set late {}
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
                    continue
                }
                set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]])}]
                if {$side eq "min"} {
                    dict set early $clock [expr {[dict exists $early $clock] ? min($time, [dict get $early $clock]) : $time}]
                } else {
                    dict set late $clock [expr {[dict exists $late $clock] ? max($time, [dict get $late $clock]) : $time}]
                }
            }
            $paths finish
        }

        set kind [expr {[[[$pin instance] cell] name] in $sram_masters ? "srams" : "registers"}]
        if {![dict size $late]} {
            lappend unclocked [sta::get_full_name $pin]
        }
        dict for {clock time} $late {
            dict lappend latencies "$clock $kind" [list [sta::get_full_name $pin] [expr {([dict get $early $clock] + $time) / 2}]]
        }
    }

    # Sum up each domain
    set means {}
    set sram_count 0
    foreach clock {clk axi_clk} {
        set tree [dict get $trees $clock]
        set registers [expr {[dict exists $latencies "$clock registers"] ? [dict get $latencies "$clock registers"] : {}}]
        set srams [expr {[dict exists $latencies "$clock srams"] ? [dict get $latencies "$clock srams"] : {}}]
        incr sram_count [llength $srams]
        set register_times [lmap entry $registers {lindex $entry 1}]
        set sram_times [lmap entry $srams {lindex $entry 1}]
        set reference [sta::time_ui_sta [mean_clock_arrival $clock]]
        set reference [expr {1e12 * $reference}]

        if {![llength $registers]} {
            judge 0 "clock tree $clock" "no register clocked by $clock"
            continue
        }
        set sorted [lsort -real -index 1 $registers]
        lassign [lindex $sorted 0] first_pin first
        lassign [lindex $sorted end] last_pin last
        set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        dict set means $clock $reference

        puts [format "Clock %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, from %s to %s" \
            $clock [llength $registers] $first $last $mean [expr {$last - $first}] $first_pin $last_pin]
        if {[llength $srams]} {
            set all_times [concat $register_times $sram_times]
            puts [format "Clock %s: %d SRAM clock pins, latency %.1f to %.1f ps, mean %.1f ps; skew with them %.1f ps" \
                $clock [llength $srams] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
                [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}] \
                [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
        } else {
            puts "Clock $clock: no SRAM clock pin"
        }

        # Demand a built tree, so that an ideal clock or a bare clock net cannot pass
        if {![dict size $tree]} {
            judge 0 "clock tree $clock" "no port $clock or no net on it"
            continue
        }
        set buffers [llength [dict get $tree buffers]]
        judge [expr {$buffers > 0 && [dict get $tree direct] == 0 && $first > 0 && abs($mean - $reference) <= 0.5}] \
            "clock tree $clock" [format "%d buffers and inverters, %d gates, %d dummy loads, %d levels, %d sinks on the port net,\
 latency at least %.1f ps, mean %.1f ps here and %.1f ps from mean_clock_arrival" $buffers [llength [dict get $tree gates]] \
            [llength [dict get $tree loads]] [dict get $tree depth] [dict get $tree direct] $first $mean $reference]
    }

    # Every SRAM clock pin reaches a tree
    judge [expr {$sram_count == 10 && ![llength $unclocked]}] "clocked sinks" \
        "$sram_count of 10 SRAM clock pins on a clock, [llength $unclocked] register clock pins on none[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"

    # Hold the control tree to the core tree's mean
    if {[dict size $means] == 2 && [dict get $means clk] > 0 && [dict get $means axi_clk] > 0} {
        set difference [expr {[dict get $means axi_clk] - [dict get $means clk]}]
        judge [expr {abs($difference) <= 30}] "clock balance" \
            [format "axi_clk mean %.1f ps, clk mean %.1f ps, difference %+.1f ps, within 30" \
            [dict get $means axi_clk] [dict get $means clk] $difference]
    } else {
        judge 0 "clock balance" "a domain has no propagated latency"
    }
}

if {$::check_failures} {
    error "$::check_failures final layout targets missed"
}
puts "All final layout targets met"
