# Edits of the third timing ECO on the routed block of ktf: the router's checker on the
# windows of a route's markers, freeing nets for the router, midpoint buffers on slow routed
# nets, clock buffers for early port registers and for a capture register short of setup.
# The second ECO's procedures stay in flow/eco_edits.tcl, which its stage reads.

# Run the router's checker afresh on the windows around each marker of a detailed-route
# report, with the given padding in microns, and write each window's report under dir.
# The router counts markers between a net that keeps its wires (and so has no guides) and the
# supply rails or a clock net's non-default spacing that the checker does not find, so only
# the checker's markers count. Returns the number of markers the checker finds and the names
# of the signal nets in them.
proc ktf_checked_violations {report dir pad} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set file [open $report]
    set text [read $file]
    close $file
    set reported [regexp -all -line {^violation type:} $text]
    set boxes {}
    foreach {all x1 y1 x2 y2} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {$x1 - $pad}] [expr {$y1 - $pad}] [expr {$x2 + $pad}] [expr {$y2 + $pad}]]
    }
    if {[llength $boxes] != $reported} {
        error "ECO: [llength $boxes] boxes read for $reported violations in $report"
    }

    # Merge overlapping windows
    set merged {}
    foreach box $boxes {
        set changed 1
        while {$changed} {
            set changed 0
            set rest {}
            foreach other $merged {
                lassign $box a1 b1 a2 b2
                lassign $other c1 d1 c2 d2
                if {$a1 <= $c2 && $c1 <= $a2 && $b1 <= $d2 && $d1 <= $b2} {
                    set box [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] \
                                 [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
                    set changed 1
                } else {
                    lappend rest $other
                }
            }
            set merged $rest
        }
        lappend merged $box
    }

    file mkdir $dir
    set nets {}
    set count 0
    set index 0
    foreach box $merged {
        set window [file join $dir window_$index.rpt]
        file delete $window
        drt::check_drc -box [lmap value $box {expr {round($value * $micron)}}] \
            -marker_name ktf_window_$index -output_file $window
        if {![file exists $window]} {
            error "ECO: the checker wrote no report for window $index ($box)"
        }
        set file [open $window]
        set found [read $file]
        close $file
        set markers [regexp -all -line {^violation type:} $found]
        set sources [regexp -all -inline -line {^\s*srcs:.*$} $found]
        if {[llength $sources] != $markers} {
            error "ECO: $markers markers but [llength $sources] source lines in $window"
        }
        foreach line $sources {
            foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                if {$name ni {VDD VSS}} {
                    dict set nets $name 1
                }
            }
        }
        incr count $markers
        incr index
    }
    puts "ECO: $reported reported violations in [llength $merged] windows; the checker finds $count, on [dict size $nets] signal nets"
    return [list $count [dict keys $nets]]
}

# Drop the wires of the named nets, so that the global router gives them guides and the
# detailed router routes them again. Returns the nets whose wires were dropped.
proc ktf_free_nets {names reason} {
    set block [ord::get_db_block]
    set freed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name to free ($reason)"
        }
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend freed $net
        }
    }
    puts "ECO: [llength $freed] nets lose their wires ($reason)"
    return $freed
}

# Load pins over the slew limit less the margin at any corner, by net. The limit is the
# Liberty's max_transition; it is tightened by the margin for the report and set back after.
proc ktf_slew_violators {limit margin} {
    set_max_transition [expr {$limit - $margin}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $limit [current_design]
    set nets {}
    set pins 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin |-+$)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            error "ECO: slew report line not read: $line"
        }
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        incr pins
        if {[$iterm isOutputSignal]} {
            dict lappend nets [$net getName] {}
        } else {
            dict lappend nets [$net getName] $iterm
        }
    }
    puts "ECO: $pins pins over [expr {$limit - $margin}] ps of slew on [dict size $nets] nets"
    return $nets
}

# Where a slew buffer goes: midway between a net's driver and the centre of its slow loads,
# driving those loads; a net whose driver alone is over the limit gives all its loads to the
# buffer. Returns the loads, the location in microns and the master, or a reason to skip.
proc ktf_slew_buffer_site {net entries} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set driver [ktf_eco_driver_iterm $net]
    if {$driver eq "NULL"} {
        return [list skip "has no cell driving it"]
    }
    set loads [lsort -unique [lsearch -all -inline -not $entries {}]]
    if {![llength $loads]} {
        set loads [lsearch -all -inline -not [$net getITerms] $driver]
    }
    if {![llength $loads]} {
        return [list skip "drives ports alone"]
    }
    lassign [ktf_iterm_xy $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [ktf_iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $micron}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $micron}]
    set master [expr {[llength $loads] > 4 ? "BUFx6f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
    return [list site $loads $x $y $master]
}

# A slew buffer on each violating net
proc ktf_slew_buffers {violators prefix} {
    set block [ord::get_db_block]
    set added 0
    dict for {name entries} $violators {
        set site [ktf_slew_buffer_site [$block findNet $name] $entries]
        if {[lindex $site 0] eq "skip"} {
            puts "ECO: $name [lindex $site 1], left as it is"
            continue
        }
        lassign $site kind loads x y master
        set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        puts [format "ECO: %s, %d loads, a %s at (%.1f, %.1f) um" $name [llength $loads] $master $x $y]
        incr added
    }
    puts "ECO: $added slew buffers"
    return $added
}

# Port registers of a clock clocked earlier than the band below its mean at SS, grouped by
# clock net, as a dict of net name to clock pins
proc ktf_early_port_registers {clock band} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival $clock slow]
    set groups {}
    set worst 0.0
    dict for {name port} [ktf_port_registers] {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
            continue
        }
        set offset [expr {[ktf_clock_latency $pin $clock slow] - $mean}]
        set worst [expr {min($worst, $offset)}]
        if {$offset < -$band} {
            set iterm [[$block findInst $name] findITerm CLK]
            dict lappend groups [[$iterm getNet] getName] $iterm
        }
    }
    puts [format "ECO: %s port registers, mean %.1f ps at SS, earliest %+.1f ps, %d groups earlier than -%.1f ps" \
              $clock $mean $worst [dict size $groups] $band]
    return $groups
}

# Feed each group of early port registers from a clock buffer of its own at their centre, on
# the net that clocks them, pass by pass until none is early or the passes run out
proc ktf_delay_early_port_registers {clock band passes prefix} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set groups [ktf_early_port_registers $clock $band]
        if {![dict size $groups]} {
            break
        }
        dict for {net_name loads} $groups {
            set x 0.0
            set y 0.0
            foreach iterm $loads {
                lassign [ktf_iterm_xy $iterm] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            set x [expr {$x / [llength $loads] / $micron}]
            set y [expr {$y / [llength $loads] / $micron}]
            set buffer [ktf_add_eco_clock_buffer ${prefix}_$added BUFx8_ASAP7_75t_L \
                            [$block findNet $net_name] [lindex $loads 0] $x $y]
            set new_net [[$buffer findITerm Y] getNet]
            foreach iterm [lrange $loads 1 end] {
                $iterm disconnect
                $iterm connect $new_net
            }
            puts [format "ECO: %s_%d, a BUFx8 at (%.1f, %.1f) um, feeds %d port registers from %s" \
                      $prefix $added $x $y [llength $loads] $net_name]
            incr added
        }
    }
    ktf_early_port_registers $clock $band
    return $added
}

# Delay the clock of each register that ends a setup path under zero at SS by a clock buffer
# beside it, where the paths that it starts and the hold paths that it ends have room for
# twice the buffer's delay; one buffer at a time, at most the given number on a register
proc ktf_delay_capture_clocks {room most prefix} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    set refused {}
    for {set round 1} {$round <= $most} {incr round} {
        # Read the paths before any edit, which leaves path objects stale
        set misses {}
        foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                          -group_path_count 100 -endpoint_path_count 1] {
            lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set inserted 0
        foreach miss $misses {
            lassign $miss endpoint_name slack
            set endpoint [get_pins $endpoint_name]
            set inst [[sta::sta_to_db_pin $endpoint] getInst]
            set name [$inst getName]
            if {[dict exists $refused $name] || ![ktf_is_register $inst]} {
                continue
            }
            set clock_pin [$inst findITerm CLK]
            set onward [find_timing_paths -path_delay max -corner slow -from [get_cells $name]]
            set onward_slack [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1e9}]
            set hold_slack 1e9
            foreach corner {fast slow} {
                set hold [find_timing_paths -path_delay min -corner $corner -to $endpoint]
                if {[llength $hold]} {
                    set hold_slack [expr {min($hold_slack, [get_property [lindex $hold 0] slack])}]
                }
            }
            if {$onward_slack < $room || $hold_slack < $room} {
                puts [format "ECO: %s misses setup by %.1f ps; its onward setup slack %.1f ps or hold slack %.1f ps is under %.1f ps, left as it is" \
                          $name $slack $onward_slack $hold_slack $room]
                dict set refused $name 1
                continue
            }
            lassign [ktf_iterm_xy $clock_pin] x y
            ktf_add_eco_clock_buffer ${prefix}_$added BUFx2_ASAP7_75t_L [$clock_pin getNet] $clock_pin \
                [expr {$x / $micron}] [expr {$y / $micron}]
            puts [format "ECO: %s misses setup by %.1f ps (onward setup slack %.1f ps, hold slack %.1f ps); its clock now comes through %s_%d" \
                      $name $slack $onward_slack $hold_slack $prefix $added]
            incr added
            incr inserted
        }
        if {!$inserted} {
            break
        }
    }
    puts [format "ECO: %d capture clock buffers, setup at SS now %.1f ps" $added [worst_slack -corner slow -max]]
    return $added
}

# Nets with wires on M1 or M2 that pass over or beside the given cells, by the wires' path
# points: the router cannot move a net that keeps its wires, so a new cell's pin under such
# a wire ends as a short. Each wire segment, widened by the padding in microns, is tested
# against the cells' outlines.
proc ktf_nets_over_cells {insts pad} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set halo [expr {round($pad * $micron)}]
    set bin [expr {5 * $micron}]
    set boxes {}
    set own {}
    foreach inst $insts {
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
            for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
                dict lappend boxes $i,$j $outline
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set own [[$iterm getNet] getName] 1
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $own [$net getName]]} {
            continue
        }
        $decoder begin $wire
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set last {}
                continue
            }
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            set layer [[$decoder getLayer] getName]
            lassign [$decoder getPoint] x y
            set point [list $x $y $layer]
            if {![llength $last]} {
                set last $point
            }
            lassign $last x0 y0 layer0
            set last $point
            if {$layer ni {M1 M2} && $layer0 ni {M1 M2}} {
                continue
            }
            set x1 [expr {min($x0, $x) - $halo}]
            set y1 [expr {min($y0, $y) - $halo}]
            set x2 [expr {max($x0, $x) + $halo}]
            set y2 [expr {max($y0, $y) + $halo}]
            set hit 0
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$hit} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$hit} {incr j} {
                    if {![dict exists $boxes $i,$j]} {
                        continue
                    }
                    foreach outline [dict get $boxes $i,$j] {
                        lassign $outline a1 b1 a2 b2
                        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                dict set found [$net getName] 1
                break
            }
        }
    }
    puts "ECO: [dict size $found] nets keep wires on M1 or M2 over or beside [llength $insts] changed cells"
    return [dict keys $found]
}

# Give each net that has wires but no guides the guides of the same net in another database
# of this block (the route that drew those wires), so that the global router's incremental
# mode counts the tracks that the kept wires use. Returns the number of nets given guides.
proc ktf_guides_from {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set other [odb::dbDatabase_create]
    odb::read_db $other $path
    set source [[$other getChip] getBlock]
    set given 0
    set missing 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]]} {
            continue
        }
        set twin [$source findNet [$net getName]]
        if {$twin eq "NULL" || ![llength [$twin getGuides]]} {
            incr missing
            continue
        }
        foreach guide [$twin getGuides] {
            set via [$guide getViaLayer]
            set via [expr {$via eq "NULL" ? "NULL" : [$tech findLayer [$via getName]]}]
            set box [$guide getBox]
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via $rect [$guide isCongested]
        }
        incr given
    }
    odb::dbDatabase_destroy $other
    puts "ECO: $given nets with wires given the guides of $path; $missing nets with wires have none there"
    return $given
}

# Take the guides of every net that keeps its wires and hand them back as a dict: the router
# routes every net that has guides again, over the wires that it has
proc ktf_hold_guides_aside {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [[$guide getLayer] getName] [$guide getViaLayer] [$box xMin] [$box yMin] \
                                [$box xMax] [$box yMax] [$guide isCongested]]
            odb::dbGuide_destroy $guide
        }
        dict set held [$net getName] $guides
    }
    return $held
}

# Give held guides back to the named nets, or to every net held when names is "all"
proc ktf_give_guides_back {held names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {$names eq "all"} {
        set names [dict keys $held]
    }
    set given 0
    foreach name $names {
        if {![dict exists $held $name]} {
            error "ECO: no guides held for $name"
        }
        set net [$block findNet $name]
        foreach guide [dict get $held $name] {
            lassign $guide layer via x1 y1 x2 y2 congested
            set rect [odb::Rect]
            $rect init $x1 $y1 $x2 $y2
            odb::dbGuide_create $net [$tech findLayer $layer] $via $rect $congested
        }
        incr given
    }
    return $given
}
