# Repairs on the global routes of ktf

source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/lvt_clock.tcl
source $::env(FLOW_DIR)/eco/vt_swap.tcl
source $::env(FLOW_DIR)/eco/clock_eco.tcl
source $::env(FLOW_DIR)/eco/eco3_edits.tcl

set ::ktf_grt_failed {}

# Run one repair; a failure prints its step and the rest go on
proc ktf_grt_step {name body} {
    set start [clock milliseconds]
    if {[catch {uplevel 1 $body} message]} {
        puts "Global route repairs: ERROR in $name: $message"
        lappend ::ktf_grt_failed $name
        return 0
    }
    puts [format "Global route repairs: %s took %.0f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
    return 1
}

# Hold scan_en and test_mode as sign-off's functional mode does, or leave them free as the
# flow's mode does
proc ktf_grt_scan_held {held} {
    if {$held} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    } else {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
}

proc ktf_grt_slvt_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL).*_SL$} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Load pins over a slew at one corner, by parsing the checker's report
proc ktf_grt_slew_count {corner limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set_max_transition $::ktf_grt_slew_limit [current_design]
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Port registers of a clock off its mean at SS by more than the band
proc ktf_grt_port_spread {clock band} {
    set mean [mean_clock_arrival $clock slow]
    set over 0
    set count 0
    set early 0.0
    set late 0.0
    dict for {name port} $::ktf_grt_port_registers {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "" || [llength [get_property $pin clocks]] != 1
            || [get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set offset [expr {[ktf_clock_latency $pin $clock slow] - $mean}]
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
        incr count
        if {abs($offset) > $band} {
            incr over
        }
    }
    return [format "%s %d port registers, mean %.1f ps at SS, %+.1f to %+.1f ps, %d beyond %.2f ps" \
                $clock $count $mean $early $late $over $band]
}

# Clock pins of registers over a slew at SS, and the worst
proc ktf_grt_clock_slew {limit} {
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    return [format "%d register clock pins over %.0f ps at SS, worst %.1f ps at %s" $over $limit $worst $worst_pin]
}

# Print the figures of the repairs: setup, slew, port registers and clock slew in the
# functional mode, hold in the flow's mode with the scan controls free
proc ktf_grt_figures {label} {
    ktf_grt_scan_held 1
    puts [format "Global route repairs, %s, scan controls held: setup at SS %.1f ps (TNS %.1f ps), at FF %.1f ps; hold at FF %.1f ps, at SS %.1f ps" \
              $label [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
              [worst_slack -corner fast -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
    puts [format "Global route repairs, %s, scan controls held: slew over %.0f ps on %d pins at SS and %d at FF; over %.0f ps on %d pins at SS" \
              $label $::ktf_grt_slew_limit [ktf_grt_slew_count slow $::ktf_grt_slew_limit] \
              [ktf_grt_slew_count fast $::ktf_grt_slew_limit] $::ktf_grt_slew_target \
              [ktf_grt_slew_count slow $::ktf_grt_slew_target]]
    foreach clock {clk axi_clk} {
        set band [expr {0.05 * [get_property [get_clocks $clock] period]}]
        puts "Global route repairs, $label, scan controls held: [ktf_grt_port_spread $clock $band]"
    }
    puts "Global route repairs, $label, scan controls held: [ktf_grt_clock_slew $::ktf_grt_clock_slew_limit]"
    ktf_grt_scan_held 0
    puts [format "Global route repairs, %s, scan controls free: setup at SS %.1f ps; hold at FF %.1f ps (TNS %.1f ps), at SS %.1f ps; %d SLVT flops and clock gates" \
              $label [worst_slack -corner slow -max] [worst_slack -corner fast -min] \
              [total_negative_slack -corner fast -min] [worst_slack -corner slow -min] [ktf_grt_slvt_flops]]
}

# A buffer at a point, fed from the loads' net and driving the loads. It is made in the
# database, since insert_buffer stopped with EST-0104 (inconsistent parasitics state) on the
# global routes' parasitics in this hook.
proc ktf_grt_insert_buffer {master iterms x y name} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set from_net [[lindex $iterms 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $from_net
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A slew buffer on each violating net, at the site that the ECO's procedure chooses
proc ktf_grt_slew_buffers {violators prefix} {
    set block [ord::get_db_block]
    set added 0
    dict for {name entries} $violators {
        set site [ktf_slew_buffer_site [$block findNet $name] $entries]
        if {[lindex $site 0] eq "skip"} {
            puts "Global route repairs: $name [lindex $site 1], left as it is"
            continue
        }
        lassign $site kind loads x y master
        ktf_grt_insert_buffer $master $loads $x $y ${prefix}_$added
        puts [format "Global route repairs: %s, %d slow loads, a %s at (%.1f, %.1f) um" $name [llength $loads] $master $x $y]
        incr added
    }
    puts "Global route repairs: $added slew buffers"
    return $added
}

# Insert a buffer ahead of each endpoint short of the hold margin at either corner, one a
# round, where setup at SS has room for it. The buffer goes to the pin, not to the cell's
# origin, which for a macro lies far from its pins.
proc ktf_grt_mend_hold {margin rounds setup_room prefix} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    set refused {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                              -group_path_count 5000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {[get_property $pin is_port]} {
                    continue
                }
                dict set endpoints [get_full_name $pin] $pin
            }
        }
        set chosen {}
        dict for {name pin} $endpoints {
            if {[dict exists $refused $name]} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup < $setup_room} {
                puts [format "Global route repairs: %s short of hold, setup slack %.1f ps under %.1f ps, left as it is" \
                          $name $setup $setup_room]
                dict set refused $name 1
                continue
            }
            lappend chosen $pin
        }
        puts "Global route repairs: hold round $round, [dict size $endpoints] endpoints under $margin ps, [llength $chosen] to buffer"
        foreach pin $chosen {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [ktf_iterm_xy $iterm] x y
            ktf_grt_insert_buffer BUFx2_ASAP7_75t_L [list $iterm] [expr {$x / $micron}] [expr {$y / $micron}] \
                ${prefix}_$added
            incr added
        }
        if {![llength $chosen]} {
            break
        }
    }
    puts "Global route repairs: $added hold buffers, [dict size $refused] endpoints refused for setup"
    return $added
}

# Clock nets whose global route runs over the excess in microns longer than the
# half-perimeter of their pins, as a list of net, length and half-perimeter
proc ktf_grt_detoured_clock_nets {excess file_name} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set perimeters {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [ktf_iterm_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        dict set perimeters [$net getName] [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    }
    report_wire_length -net [dict keys $perimeters] -global_route -file $file_name
    set detoured {}
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {[regexp {^grt: (\S+) ([0-9.]+)} $line -> name length]
            && $length - [dict get $perimeters $name] > $excess} {
            lappend detoured [list $name $length [dict get $perimeters $name]]
        }
    }
    close $file
    return $detoured
}

# Give a register's clock pin a clock buffer of its own beside it, fed from the net above
# its leaf buffer, so that the leaf's wire no longer delays it
proc ktf_grt_own_clock_buffer {iterm name reason} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set net [$iterm getNet]
    set driver [ktf_eco_driver_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "Global route repairs: [[$iterm getInst] getName] ($reason) has no leaf buffer, left as it is"
        return 0
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
        puts "Global route repairs: [[$iterm getInst] getName] ($reason) has no net above its leaf, left as it is"
        return 0
    }
    lassign [ktf_iterm_xy $iterm] x y
    ktf_add_eco_clock_buffer $name BUFx4_ASAP7_75t_L $above $iterm [expr {$x / $micron}] [expr {$y / $micron}]
    puts "Global route repairs: [[$iterm getInst] getName] ($reason) now clocked through $name from [$above getName]"
    return 1
}

# Port registers of a clock later than the band after its mean at SS move onto an earlier leaf
# of the same gated clock: a net driven by a buffer with the same port or clock gate above it,
# within 40 um of the register, whose own registers lie within the band less 10 ps of the
# mean, and which has taken fewer than 4 moved registers. Leaves that the repairs here made are left out, since their nets have no routes yet. A late leaf lies below a clock net that the global router detoured, or behind a
# delay buffer; a buffer of the register's own would hang below the same late net.
proc ktf_grt_advance_late_port_registers {clock band} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set mean [mean_clock_arrival $clock slow]

    # Index the buffered leaves of each port or clock gate, with the mean latency at SS of the
    # registers that each clocks
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [ktf_eco_driver_iterm $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
            || [string match ktf_* [[$driver getInst] getName]]} {
            continue
        }
        set place [ktf_tree_place $net]
        if {$place eq ""} {
            continue
        }
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![ktf_is_register [$iterm getInst]]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[catch {ktf_clock_latency $pin $clock slow} latency]} {
                continue
            }
            set sum [expr {$sum + $latency}]
            incr count
        }
        if {$count} {
            dict lappend leaves [lindex $place 0] [list $net [expr {$sum / $count}] $driver]
        }
    }

    set moved 0
    set left 0
    set taken {}
    dict for {name port} $::ktf_grt_port_registers {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "" || [llength [get_property $pin clocks]] != 1
            || [get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set offset [expr {[ktf_clock_latency $pin $clock slow] - $mean}]
        if {$offset <= $band} {
            continue
        }
        set iterm [[$block findInst $name] findITerm CLK]
        set net [$iterm getNet]
        set place [ktf_tree_place $net]
        if {$place eq "" || ![dict exists $leaves [lindex $place 0]]} {
            puts [format "Global route repairs: %s, %+.1f ps from the %s mean, is on no buffered leaf, left as it is" \
                      $name $offset $clock]
            incr left
            continue
        }
        lassign [ktf_iterm_xy $iterm] x y
        set best NULL
        set best_distance 40.0
        foreach leaf [dict get $leaves [lindex $place 0]] {
            lassign $leaf other latency driver
            if {$other eq $net || abs($latency - $mean) > $band - 10.0
                || ([dict exists $taken $other] && [dict get $taken $other] >= 4)} {
                continue
            }
            lassign [ktf_iterm_xy $driver] other_x other_y
            set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / $micron}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
                set best_latency $latency
            }
        }
        if {$best eq "NULL"} {
            puts [format "Global route repairs: %s, %+.1f ps from the %s mean, has no leaf of %s within 40 um in the band, left as it is" \
                      $name $offset $clock [lindex $place 0]]
            incr left
            continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr taken $best
        incr moved
        puts [format "Global route repairs: %s, %+.1f ps from the %s mean on %s, moved to %s (%.1f um, its registers %+.1f ps)" \
                  $name $offset $clock [$net getName] [$best getName] $best_distance [expr {$best_latency - $mean}]]
    }
    puts "Global route repairs: $moved late $clock port registers moved to an earlier leaf, $left left"
    return $moved
}

# Clock pins of registers over the clock slew limit at SS each get a clock buffer of their own.
# Port registers are left out, since an own buffer moves them out of their band.
proc ktf_grt_speed_clock_pins {slew_limit prefix} {
    set chosen {}
    set skipped 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} {
            set iterm [sta::sta_to_db_pin $pin]
            if {[dict exists $::ktf_grt_port_registers [[$iterm getInst] getName]]} {
                incr skipped
                continue
            }
            lappend chosen [list $iterm [format "clock slew %.1f ps at SS" $slew]]
        }
    }
    puts "Global route repairs: $skipped port registers over the clock slew limit left on their leaf buffers"
    set added 0
    foreach entry $chosen {
        lassign $entry iterm reason
        incr added [ktf_grt_own_clock_buffer $iterm ${prefix}_$added $reason]
    }
    puts "Global route repairs: $added of [llength $chosen] clock pins given a clock buffer of their own"
    return $added
}

# Nets that connect two pins or more and have no guides after the route
proc ktf_grt_unrouted_nets {} {
    set missing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {![llength [$net getGuides]]} {
            lappend missing [$net getName]
        }
    }
    return $missing
}

set ::ktf_grt_slew_limit 320.0
set ::ktf_grt_slew_target 256.0
set ::ktf_grt_clock_slew_limit 60.0
set hold_margin [ktf_setting HOLD_SLACK_MARGIN]
set repairs_start [clock seconds]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
ktf_grt_step "figures before" {
    set ::ktf_grt_port_registers [ktf_port_registers]
    ktf_grt_figures "before"
}

# Keep flops and clock cells LVT
ktf_grt_step "LVT flops and clock cells" {
    ktf_bar_slvt_sequential
    ktf_lvt_clock_cells {clk axi_clk}
}

# Report the clock nets that detour. No step below mends them, and a register behind one is
# late by its whole branch, which a clock buffer of its own beside it does not undo.
ktf_grt_step "detoured clock nets" {
    set detoured [ktf_grt_detoured_clock_nets 100.0 [file join $::env(REPORTS_DIR) 5_1_grt_clock_detours.txt]]
    foreach entry $detoured {
        lassign $entry name length half
        puts [format "Global route repairs: clock net %s detours, %.1f um routed against %.1f um of half-perimeter" \
                  $name $length $half]
    }
    puts "Global route repairs: [llength $detoured] clock nets routed 100 um or more over their half-perimeter"
}

# Take back the setup that the LVT flops cost by SLVT data cells, which share the LVT cells'
# outline and pins. The swaps happen outside the incremental route, so that no net of a
# swapped cell is routed again.
ktf_grt_step "setup by flavour swaps" {
    ktf_grt_scan_held 1
    set swapped [ktf_swap_setup_vt 5.0 4]
    ktf_grt_scan_held 0
    set restored [ktf_unswap_hold_vt $swapped 0.0]
    puts "Global route repairs: [dict size $swapped] data cells swapped to SLVT, $restored given back for hold"
}

# Give slow clock pins a clock buffer of their own, delay port registers earlier than
# sign-off's band less 5 ps by a clock buffer for each group, move those later than it onto
# an earlier leaf, then route them
ktf_grt_step "clock pins" {
    ktf_grt_scan_held 1
    global_route -start_incremental
    ktf_grt_speed_clock_pins $::ktf_grt_clock_slew_limit ktf_grt_clock
    foreach clock {clk axi_clk} {
        set band [expr {0.05 * [get_property [get_clocks $clock] period] - 5.0}]
        ktf_delay_early_port_registers $clock $band 3 ktf_grt_port_$clock
        ktf_grt_advance_late_port_registers $clock $band
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Start the incremental route, which follows the cells that the steps below make in the
# database
ktf_grt_step "incremental route start" {
    global_route -start_incremental
}

# Buffer slow nets midway to their slow loads. The target lies 20% under the limit, since the
# routed extraction is slower than the global routes.
ktf_grt_step "slew" {
    ktf_grt_scan_held 1
    set violators [ktf_slew_violators $::ktf_grt_slew_limit [expr {$::ktf_grt_slew_limit - $::ktf_grt_slew_target}]]
    ktf_grt_slew_buffers $violators ktf_grt_slew
}

# Mend hold with the scan controls free, so that the shift paths keep their margin
ktf_grt_step "hold" {
    ktf_grt_scan_held 0
    ktf_grt_mend_hold $hold_margin 8 10.0 ktf_grt_hold
}

# Legalize the new cells and route their nets among the kept ones
ktf_grt_step "placement and route" {
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Repair the setup left on the new routes by flavour swaps, and mend the hold that they cost.
# Wire splits are not made: timed before their new nets had parasitics, they split the same
# output paths twice, and on the routes of 02a2107 the track queue's outputs went from
# -155.2 to -282.1 ps behind chains of split buffers. repair_timing stopped here with
# EST-0104 as insert_buffer did.
ktf_grt_step "setup by flavour swaps on the new routes" {
    ktf_grt_scan_held 1
    set swapped [ktf_swap_setup_vt 5.0 2]
    ktf_grt_scan_held 0
    set restored [ktf_unswap_hold_vt $swapped 0.0]
    puts "Global route repairs: [dict size $swapped] data cells swapped to SLVT, $restored given back for hold"
}

ktf_grt_step "incremental route start on the new routes" {
    global_route -start_incremental
}

# Mend the hold that the flavour swaps cost
ktf_grt_step "hold on the new routes" {
    ktf_grt_scan_held 0
    ktf_grt_mend_hold $hold_margin 8 10.0 ktf_grt_hold_again
}

# Legalize and route again
ktf_grt_step "placement and route of the new routes" {
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Check that every net has guides
set unrouted [ktf_grt_unrouted_nets]
if {[llength $unrouted]} {
    puts "Global route repairs: ERROR, [llength $unrouted] nets without guides, first [lindex $unrouted 0]"
    lappend ::ktf_grt_failed "routing"
}

ktf_grt_step "figures after" {
    ktf_grt_figures "after"
}

# Write the guides again, since the stage wrote them before this hook
ktf_grt_step "guides" {
    write_guides $::env(RESULTS_DIR)/route.guide
}
puts [format "Global route repairs: %d cells added, %d nets unrouted, %d s in all; steps that failed: %s" \
          [expr {[llength [$block getInsts]] - $cells_before}] [llength $unrouted] \
          [expr {[clock seconds] - $repairs_start}] [expr {[llength $::ktf_grt_failed] ? [join $::ktf_grt_failed ", "] : "none"}]]
