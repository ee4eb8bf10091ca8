# Datapath slices of ktf

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find registers by a pattern on their flat names, with the escapes taken out. The pattern
# captures the indices, and any suffix that synthesis appends may follow.
proc find_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set match [regexp -inline "^$pattern\(\\\$.*)?\$" $name]
        if {[llength $match]} {
            dict set found [lrange $match 1 end-1] $inst
        }
    }
    if {![dict size $found]} {
        error "no register matches $pattern"
    }
    return $found
}

proc find_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    return $inst
}

proc pin_y {macro pin} {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$macro getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Note the fixed cells of each row, the taps among them
set ::slice_taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::slice_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free {left right bottom} {
    if {[dict exists $::slice_taken $bottom]} {
        foreach span [dict get $::slice_taken $bottom] {
            if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                return 0
            }
        }
    }
    return 1
}

# Fix a register in the row under y, centred on the site nearest x. A cell in the way
# moves it along the row by up to its own width, alternately east and west.
set ::slice_places {}
proc place_register {inst x y} {
    set width [[$inst getMaster] getWidth]

    # Keep room for the widest scan flop, so that the repair can enlarge the register in
    # place without reaching a fixed neighbour
    set width [expr {max($width, [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth])}]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set site [$row getSpacing]
        set left [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set shift 0} {$shift <= $width} {incr shift $site} {
            foreach start [list [expr {$left + $shift}] [expr {$left - $shift}]] {
                set right [expr {$start + $width}]
                if {$start < [$box xMin] || $right > [$box xMax] || ![free $start $right [$box yMin]]} {
                    continue
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $start [$box yMin]
                $inst setPlacementStatus FIRM
                dict lappend ::slice_taken [$box yMin] [list $start $right]
                lappend ::slice_places [list [$inst getName] $start [$box yMin]]
                return
            }
        }
        error "no free site for [$inst getName] near [um $x] [um $y]"
    }
    error "no row under [$inst getName] at [um $x] [um $y]"
}

# Scoring lanes' first stage in the grid channels. Lane l reads bank l >> 1, and its bit b
# leaves the bank at rd_out[32 * (l & 1) + b], so both lanes of a bank share one column
# in the middle of the bank's channel, each bit level with its pin.
set clusters [find_registers {u_search\.u_lane([0-7])\.cluster_q\[(\d+)\]}]
set lane_count 0
for {set bank 0} {$bank < 4} {incr bank} {
    set buffer_a [find_macro u_grid.u_buffer_a_bank$bank.u_macro]
    set buffer_b [find_macro u_grid.u_buffer_b_bank$bank.u_macro]
    set middle [expr {([[$buffer_a getBBox] xMax] + [[$buffer_b getBBox] xMin]) / 2}]
    foreach lane [list [expr {2 * $bank}] [expr {2 * $bank + 1}]] {
        for {set bit 0} {$bit < 32} {incr bit} {
            if {![dict exists $clusters [list $lane $bit]]} {
                error "no register u_search.u_lane$lane.cluster_q\[$bit\]"
            }
            set pin "rd_out\[[expr {32 * ($lane & 1) + $bit}]\]"
            place_register [dict get $clusters [list $lane $bit]] $middle [pin_y $buffer_a $pin]
            incr lane_count
        }
    }
    puts "Slice: lanes [expr {2 * $bank}] and [expr {2 * $bank + 1}] at x [um $middle] in the channel of grid bank $bank"
}

# Context read register beside the read pins, six bits a row upward from the first read
# pin, each within 0.8 um of its pin's height, in columns that stand out from the pin edge
# of its own macro. Both macros' read pins take every M4 track beside them, so the read
# nets turn up here and reach their flops beside the pins, and only the register's outputs
# leave.
set half0 [find_macro u_context.u_half0.u_macro]
set half1 [find_macro u_context.u_half1.u_macro]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {[[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth] + $site_width}]
set halo [expr {round(2.0 * $micron)}]

# Find the column origin and direction from the side that the read pins lie on
proc pin_edge {macro halo} {
    set box [$macro getBBox]
    set pin [[$macro findITerm {rd_out[0]}] getBBox]
    if {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]} {
        return [list [expr {[$box xMax] + $halo}] 1]
    }
    return [list [expr {[$box xMin] - $halo}] -1]
}

set words [find_registers {u_context\.ctx_word\[(\d+)\]}]
set word_columns 6
set word_count 0
foreach key [lsort -integer [dict keys $words]] {
    set bit [lindex $key 0]
    set macro [expr {$bit < 256 ? $half0 : $half1}]
    set pin [expr {$bit % 256}]
    lassign [pin_edge $macro $halo] edge direction
    set x [expr {$edge + $direction * round((($pin % $word_columns) + 0.5) * $pitch)}]
    set y [expr {[pin_y $macro {rd_out[0]}] + ($pin / $word_columns) * $row_height}]
    place_register [dict get $words $key] $x $y
    incr word_count
}
puts "Slice: $word_count context read registers fixed beside their read pins, $word_columns columns from each macro"

# Update array's bus registers at the mouth of the context channel, just north of the pair
# and south of the multipliers: one column a multiplier from west to east, the operands
# in its lower rows and the product above them, a row a bit. Columns stand one widest scan
# flop and a site apart, so that resizing a fixed register cannot make it overlap its
# neighbour.
set operands [find_registers {u_update\.gen_multiplier\[(\d+)\]\.(operand_a_q|operand_b_q)\[(\d+)\]}]
set products [find_registers {u_update\.gen_multiplier\[(\d+)\]\.u_multiplier\.product_q\[(\d+)\]}]
set middle [expr {([[$half0 getBBox] xMax] + [[$half1 getBBox] xMin]) / 2}]
set array_left [expr {$middle - round(4 * $pitch)}]
set array_right [expr {$middle + round(4 * $pitch)}]
set macro_top [expr {max([[$half0 getBBox] yMax], [[$half1 getBBox] yMax])}]
set array_y ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $macro_top && [$box xMin] <= $array_left && $array_right <= [$box xMax]
        && ($array_y eq "" || [$box yMin] < $array_y)} {
        set array_y [$box yMin]
    }
}
if {$array_y eq ""} {
    error "no row above the context pair spans x [um $array_left] to [um $array_right]"
}
set array_y [expr {$array_y + $row_height / 2}]
set update_count 0
for {set k 0} {$k < 8} {incr k} {
    set x [expr {$middle + round(($k - 3.5) * $pitch)}]
    for {set bit 0} {$bit < 18} {incr bit} {
        foreach bus {operand_a_q operand_b_q} offset {0 18} {
            if {![dict exists $operands [list $k $bus $bit]]} {
                error "no register u_update.gen_multiplier\[$k\].$bus\[$bit\]"
            }
            place_register [dict get $operands [list $k $bus $bit]] $x [expr {$array_y + ($offset + $bit) * $row_height}]
            incr update_count
        }
    }
    for {set bit 0} {$bit < 36} {incr bit} {
        if {![dict exists $products [list $k $bit]]} {
            error "no register u_update.gen_multiplier\[$k\].u_multiplier.product_q\[$bit\]"
        }
        place_register [dict get $products [list $k $bit]] $x [expr {$array_y + (36 + $bit) * $row_height}]
        incr update_count
    }
}
puts "Slice: $lane_count lane and $update_count update registers fixed, multipliers in columns from x [um [expr {$middle - round(3.5 * $pitch)}]] to [um [expr {$middle + round(3.5 * $pitch)}]] from y [um $array_y]"

# Record the scripted places
set file_name [file join $::env(RESULTS_DIR) slice_places.txt]
set file [open $file_name w]
foreach place $::slice_places {
    lassign $place name x y
    puts $file "$name [um $x] [um $y]"
}
close $file
puts "Slice: places written to $file_name"
