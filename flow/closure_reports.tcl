# Closure reports of ktf

proc ktf_is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

# The pins that a net reaches through hold buffers
proc ktf_hold_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[ktf_is_hold_buffer $inst]} {
            lappend found {*}[ktf_hold_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Count hold buffers by what they delay: scan links (SI pins), SRAM inputs or functional
# pins. A buffer that reaches several classes counts once, as scan before SRAM.
proc ktf_report_hold_buffers {label} {
    set counts {scan 0 sram 0 functional 0}
    set chains {scan 0 sram 0 functional 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![ktf_is_hold_buffer $inst]} {
            continue
        }
        set classes {}
        foreach iterm [ktf_hold_sinks [[$inst findITerm Y] getNet]] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend classes sram
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend classes scan
            } else {
                lappend classes functional
            }
        }
        set class functional
        if {"scan" in $classes} {
            set class scan
        } elseif {"sram" in $classes} {
            set class sram
        }
        dict incr counts $class

        # A chain of hold buffers starts where another cell drives the first
        set head 1
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [ktf_is_hold_buffer [$iterm getInst]]} {
                set head 0
            }
        }
        if {$head} {
            dict incr chains $class
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "Hold buffers %s: %d, scan links %d, SRAM inputs %d, functional %d" $label $total \
        [dict get $counts scan] [dict get $counts sram] [dict get $counts functional]]
    puts [format "Hold buffer chains %s: scan links %d, SRAM inputs %d, functional %d" $label \
        [dict get $chains scan] [dict get $chains sram] [dict get $chains functional]]
}

# Mean clock arrival at the registers of each clock, and the earliest and latest, slow corner
proc ktf_report_insertion {label} {
    foreach clock {clk axi_clk} {
        puts [format "Clock insertion %s: %s mean %.1f ps" $label $clock [mean_clock_arrival $clock slow]]
    }
    report_clock_latency -clocks {clk axi_clk} -scenes slow -digits 1
}

# Global-route length of each clock net against the half-perimeter of its pins
proc ktf_report_clock_routes {label file_name} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set names {}
    set perimeters {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        lappend names [$net getName]
        dict set perimeters [$net getName] [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    }
    report_wire_length -net $names -global_route -file $file_name

    # Rows of the report: "grt: NET LENGTH PINS"
    set routed 0.0
    set perimeter 0.0
    set rows {}
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {![regexp {^grt: (\S+) ([0-9.]+)} $line -> name length]} {
            continue
        }
        set half [dict get $perimeters $name]
        set routed [expr {$routed + $length}]
        set perimeter [expr {$perimeter + $half}]
        # Nets under 5 um are compared with 5 um, so that a short stub does not lead
        lappend rows [list [expr {$length / max($half, 5.0)}] $name $length $half]
    }
    close $file
    if {![llength $rows]} {
        error "no clock net in $file_name"
    }
    puts [format "Clock routes %s: %d nets, %.0f um routed against %.0f um of half-perimeter, %.2f times" \
        $label [llength $rows] $routed $perimeter [expr {$routed / $perimeter}]]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
        lassign $row ratio name length half
        puts [format "Clock routes %s: %s %.1f um against %.1f um, %.2f times" $label $name $length $half $ratio]
    }
}
