# Floorplan targets of ktf

set ::check_config [file join [file dirname [file dirname [file normalize [info script]]]] flow config.mk]
set ::check_failures 0

# Read the database named by CHECK_ODB, unless a flow step has the design open
if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(CHECK_ODB)
}

proc judge {passed label detail} {
    if {$passed} {
        puts "PASS $label: $detail"
    } else {
        puts "FAIL $label: $detail"
        incr ::check_failures
    }
}

# Read a flow setting from the environment, or else from the flow's config.mk
proc flow_setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    set file [open $::check_config]
    set text [read $file]
    close $file
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(.*?)\\s*$" $text -> value]} {
        return $value
    }
    return ""
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# The side of its instance that a macro's clock pin lies on
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
    return [expr {$middle - [$box xMin] < [$box xMax] - $middle ? "left" : "right"}]
}

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set near [expr {round(0.1 * $micron)}]
set narrowest [expr {round(14.0 * $micron)}]
puts "Checking [$block getName] against its floorplan targets"

# Routing layers
judge [expr {[flow_setting MIN_ROUTING_LAYER] eq "M2" && [flow_setting MAX_ROUTING_LAYER] eq "M7"}] \
    "routing layers" "[flow_setting MIN_ROUTING_LAYER] to [flow_setting MAX_ROUTING_LAYER], target M2 to M7"

# Core shape and utilization
set aspect [expr {[$core dy] / double([$core dx])}]
judge [expr {abs($aspect / (2.0 / 3) - 1) <= 0.05}] "aspect ratio" \
    [format "%.1f x %.1f um, height/width %.3f, target 0.667 within 5%%" [um [$core dx]] [um [$core dy]] $aspect]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]

# Hold the placed design to its band. Hold buffers and the clock tree add several points
# after it, so a database with a tree goes to the final limit of check_final.tcl instead.
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_cells
    }
}
if {$tree_cells} {
    puts [format "NOTE utilization: %.1f%% of the core with %d clock-tree buffers; the placed band of 49%% to 62%% is not applied, check_final.tcl holds the final layout" \
        $utilization $tree_cells]
} else {
    judge [expr {$utilization >= 49 && $utilization <= 62}] "utilization" \
        [format "%.1f%% of the core by cells and macros, sized at 54%%, allowed 49%% to 62%%" $utilization]
}

# Macro count and orientation
set grid [find_macros fakeram_256x64 *]
set context [find_macros fakeram7_64x256 *]
judge [expr {[llength $grid] == 8 && [llength $context] == 2}] "macro count" \
    "[llength $grid] fakeram_256x64 and [llength $context] fakeram7_64x256, target 8 and 2"
foreach inst [concat $grid $context] {
    if {[$inst getOrient] ni {R0 MY}} {
        judge 0 "macro orientation" "[$inst getName] is [$inst getOrient], allowed R0 and MY"
    }
}

# Grid buffers along the north edge in facing pairs
set pairs {}
for {set bank 0} {$bank < 4} {incr bank} {
    set a [find_macros fakeram_256x64 *buffer_a_bank${bank}*]
    set b [find_macros fakeram_256x64 *buffer_b_bank${bank}*]
    if {[llength $a] != 1 || [llength $b] != 1} {
        judge 0 "grid bank $bank" "buffer A or B not found"
        continue
    }
    set a_box [$a getBBox]
    set b_box [$b getBBox]
    set channel [expr {[$b_box xMin] - [$a_box xMax]}]
    judge [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"}] "grid bank $bank orientation" \
        "A [$a getOrient], B [$b getOrient], target MY and R0"
    judge [expr {$channel >= $narrowest}] "grid bank $bank channel" \
        [format "%.3f um from A to B, at least 14" [um $channel]]
    judge [expr {[pin_side $a] eq "right" && [pin_side $b] eq "left"}] "grid bank $bank pins" \
        "A pins [pin_side $a], B pins [pin_side $b], facing the channel"
    judge [expr {[$core yMax] - [$a_box yMax] <= $near && [$core yMax] - [$b_box yMax] <= $near}] \
        "grid bank $bank north edge" [format "tops %.3f and %.3f um below the core" \
        [um [expr {[$core yMax] - [$a_box yMax]}]] [um [expr {[$core yMax] - [$b_box yMax]}]]]
    lappend pairs [list [$a_box xMin] [$b_box xMax]]
}
set edge [$core xMin]
foreach pair [concat [lsort -integer -index 0 $pairs] [list [list [$core xMax] [$core xMax]]]] {
    set gap [expr {[lindex $pair 0] - $edge}]
    judge [expr {$gap <= $near || $gap >= $narrowest}] "grid gap" \
        [format "%.3f um at x %.3f, abutting or at least 14" [um $gap] [um $edge]]
    set edge [lindex $pair 1]
}

# Context store halves from the south-west corner
set half0 [find_macros fakeram7_64x256 *half0*]
set half1 [find_macros fakeram7_64x256 *half1*]
if {[llength $half0] == 1 && [llength $half1] == 1} {
    set box0 [$half0 getBBox]
    set box1 [$half1 getBBox]
    set channel [expr {[$box1 xMin] - [$box0 xMax]}]
    judge [expr {[$half0 getOrient] eq "MY" && [$half1 getOrient] eq "R0"}] "context orientation" \
        "half0 [$half0 getOrient], half1 [$half1 getOrient], target MY and R0"
    judge [expr {[$box0 xMin] - [$core xMin] <= $near && [$box0 yMin] - [$core yMin] <= $near}] \
        "context corner" [format "half0 at %.3f %.3f um, core corner %.3f %.3f" \
        [um [$box0 xMin]] [um [$box0 yMin]] [um [$core xMin]] [um [$core yMin]]]
    judge [expr {[$box1 yMin] - [$core yMin] <= $near}] "context south edge" \
        [format "half1 %.3f um above the core edge" [um [expr {[$box1 yMin] - [$core yMin]}]]]
    judge [expr {abs([um $channel] - 25) <= 2}] "context channel" \
        [format "%.3f um, target 25 within 2" [um $channel]]
    judge [expr {[pin_side $half0] eq "right" && [pin_side $half1] eq "left"}] "context pins" \
        "half0 pins [pin_side $half0], half1 pins [pin_side $half1], facing the channel"
} else {
    judge 0 "context store" "half0 or half1 not found"
}

# Rows wide enough for taps
set narrow 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $narrowest} {
        incr narrow
    }
}
judge [expr {$narrow == 0}] "row width" "$narrow rows narrower than 14 um"

# Keep-out, 20 x 15 um at two thirds of the core width and half its height
set centre_x [expr {[$core xMin] + 2 * [$core dx] / 3}]
set centre_y [expr {[$core yMin] + [$core dy] / 2}]
set left [expr {$centre_x - round(10.0 * $micron)}]
set right [expr {$centre_x + round(10.0 * $micron)}]
set bottom [expr {$centre_y - round(7.5 * $micron)}]
set top [expr {$centre_y + round(7.5 * $micron)}]
set slack [expr {round(0.01 * $micron)}]
set keepout [format "%.3f %.3f %.3f %.3f" [um $left] [um $bottom] [um $right] [um $top]]

proc covers {box left bottom right top slack} {
    return [expr {[$box xMin] <= $left + $slack && [$box yMin] <= $bottom + $slack && \
        [$box xMax] >= $right - $slack && [$box yMax] >= $top - $slack}]
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $left $bottom $right $top $slack]} {
        set blocked 1
    }
}
judge $blocked "keep-out placement blockage" $keepout
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $left $bottom $right $top $slack]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4} {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
judge [expr {![llength $missing]}] "keep-out routing blockage" \
    [expr {[llength $missing] ? "missing on $missing" : "M1 to M4"}]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
        lappend intruders [$inst getName]
    }
}
judge [expr {![llength $intruders]}] "keep-out cells" \
    "[llength $intruders] instances inside[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $left $bottom $right $top]} {
        incr rows
    }
}
judge [expr {$rows == 0}] "keep-out rows" "$rows rows inside"

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $left $bottom $right $top]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level <= 4} {
                incr shapes
            }
        }
    }
}
judge [expr {$shapes == 0}] "keep-out grid shapes" "$shapes supply shapes or vias below M5 inside"

# Pins by interface
proc expected_side {name} {
    foreach {pattern side} {cl_* top seed_* left trk_* right} {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return bottom
}

set misplaced {}
set buses {}
set supplies {VDD {} VSS {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend supplies [[$bterm getNet] getName] [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side left
    } elseif {[$box xMax] >= [$die xMax]} {
        set side right
    } elseif {[$box yMax] >= [$die yMax]} {
        set side top
    } else {
        set side bottom
    }
    set wanted [expected_side $name]
    set layer_wanted [expr {$side in {left right} ? "M4" : "M5"}]
    if {$side ne $wanted || $layer ne $layer_wanted} {
        lappend misplaced "$name on $side $layer"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set position [expr {$side in {left right} ? [$box yMin] : [$box xMin]}]
        dict lappend buses $bus [list $bit $position]
    }
}
judge [expr {![llength $misplaced]}] "pin sides" \
    "[llength $misplaced] pins off their side or layer[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

set scrambled {}
dict for {bus bits} $buses {
    set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
        lappend scrambled $bus
    }
}
judge [expr {![llength $scrambled]}] "bus order" \
    "[dict size $buses] buses, out of bit order: [expr {[llength $scrambled] ? $scrambled : {none}}]"

dict for {net layers} $supplies {
    set layers [lsort -unique $layers]
    judge [expr {$layers eq "M9"}] "supply pins $net" \
        "on [expr {[llength $layers] ? $layers : {no layer}}], target M9"
}

# Scan chains
source [file join [file dirname $::check_config] scan_trace.tcl]

proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return left
    } elseif {[$box xMax] >= [$die xMax]} {
        return right
    } elseif {[$box yMax] >= [$die yMax]} {
        return top
    }
    return bottom
}

# Collect the SI pins and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $iterm]
            } elseif {[is_buffer $inst] || [is_inverter $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $loads
}

set scannable {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    if {[regexp {^u_((core|control)_reset|control_seen)\.stage_(first|second)\M} [$inst getName]]} {
        continue
    }
    dict set scannable $inst 0
    if {![string match SDFH* $master]} {
        lappend unscanned [$inst getName]
    }
}
judge [expr {![llength $unscanned]}] "scan replacement" \
    "[dict size $scannable] flops outside the synchronizers, [llength $unscanned] without scan[expr {[llength $unscanned] ? ", such as [lindex $unscanned 0]" : ""}]"

# Trace each chain from scan_in through QN and SI to scan_out
set traced {}
for {set chain 0} {$chain < 9} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        judge 0 "scan chain $chain" "no port scan_in\[$chain\]"
        continue
    }
    set flops {}
    set seen {}
    set problem ""
    set end ""
    set loads [scan_loads [$input getNet]]
    while {$problem eq "" && $end eq ""} {
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [expr {[llength $flops] ? [[lindex $flops end] getName] : "the input"}]"
        } elseif {[lindex $loads 0 0] eq "port"} {
            set end [lindex $loads 0 1]
        } else {
            set inst [[lindex $loads 0 1] getInst]
            if {[dict exists $seen $inst]} {
                set problem "loops back to [$inst getName]"
            } else {
                dict set seen $inst 1
                lappend flops $inst
                set loads [scan_loads [[$inst findITerm QN] getNet]]
            }
        }
    }
    if {$problem eq "" && [$end getName] ne "scan_out\[$chain\]"} {
        set problem "ends at [$end getName]"
    }
    if {$problem eq "" && ([port_side $input] ne "bottom" || [port_side $end] ne "bottom")} {
        set problem "ports on the [port_side $input] and [port_side $end] edges"
    }
    if {$problem eq "" && [regexp {stage_first} [[lindex $flops end] getName]]} {
        set problem "ends on a synchronizer's first stage"
    }

    # Hold the chain to one clock domain
    set roots [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
    set wanted [expr {$chain < 8 ? "clk" : "axi_clk"}]
    if {$problem eq "" && $roots ne $wanted} {
        set problem "clocked from $roots, not $wanted"
    }
    judge [expr {$problem eq ""}] "scan chain $chain" \
        [expr {$problem eq "" ? "[llength $flops] flops on $wanted, scan_in\[$chain\] to scan_out\[$chain\]" : $problem}]
    dict set traced $chain $flops
    foreach inst $flops {
        if {[dict exists $scannable $inst]} {
            dict incr scannable $inst
        }
    }
}

# Count each scannable flop once
set missing 0
set repeated 0
dict for {inst count} $scannable {
    if {$count == 0} {
        incr missing
    } elseif {$count > 1} {
        incr repeated
    }
}
judge [expr {!$missing && !$repeated}] "scan coverage" \
    "[dict size $scannable] scannable flops, $missing in no chain, $repeated in more than one"

set lengths [lmap chain {0 1 2 3 4 5 6 7} {expr {[dict exists $traced $chain] ? [llength [dict get $traced $chain]] : 0}}]
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "scan balance" \
    "core chains of $lengths flops"

# Compare with the chain order that the stitcher wrote beside the database
if {[info exists ::env(CHECK_CHAINS)]} {
    set chain_file $::env(CHECK_CHAINS)
} else {
    set chain_file [file join [expr {[info exists ::env(CHECK_ODB)] ? [file dirname $::env(CHECK_ODB)] : $::env(RESULTS_DIR)}] scan_chains.txt]
}
if {[file exists $chain_file]} {
    set written {}
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
        lassign [split $line] chain position name
        dict lappend written $chain $name
    }
    close $file
    set differing {}
    dict for {chain flops} $traced {
        if {![dict exists $written $chain] || [dict get $written $chain] ne [lmap inst $flops {$inst getName}]} {
            lappend differing $chain
        }
    }
    judge [expr {![llength $differing] && [dict size $written] == 9}] "scan chain file" \
        "[file tail $chain_file], [dict size $written] chains, differing from the netlist: [expr {[llength $differing] ? $differing : {none}}]"
} else {
    judge 0 "scan chain file" "$chain_file not found"
}

if {$::check_failures} {
    error "$::check_failures floorplan targets missed"
}
puts "All floorplan targets met"
