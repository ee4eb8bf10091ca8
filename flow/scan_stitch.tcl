# Scan chain stitching of ktf

source $::env(FLOW_DIR)/scan_trace.tcl

set block [ord::get_db_block]
set core_chains 8

# Free the scan enable tree for repair, which placement had to leave alone
foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Sort the scan flops by clock domain
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] is clocked from $root"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains axi_clk]] on axi_clk"

# Order the flops of one half of a stripe in a serpentine over bands, northward from the
# outer side or southward back to it
proc serpentine {flops band upward outer} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set runs {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set away [expr {$turn % 2 == ($upward ? 0 : 1)}]
        set increasing [expr {($outer eq "west") == $away}]
        lappend runs [lsort -integer -index 1 [expr {$increasing ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
        incr turn
    }
    if {!$upward} {
        set runs [lreverse $runs]
    }
    return [concat {*}$runs]
}

# Order one chain's flops up the half of its stripe nearer the chain's input and back down
# the other half. Bands are about 1.7 times the mean flop spacing high, the usual height
# for a strip tour, and never under two rows.
proc chain_order {flops entry_x} {
    set by_x [lsort -integer -index 1 $flops]
    set count [llength $by_x]
    set west [lrange $by_x 0 [expr {$count / 2 - 1}]]
    set east [lrange $by_x [expr {$count / 2}] end]
    set xs [lmap flop $by_x {lindex $flop 1}]
    set ys [lsort -integer [lmap flop $by_x {lindex $flop 2}]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set band [expr {max(540, round(sqrt(3.0 * $area / max($count, 1))))}]
    set middle [lindex $xs [expr {$count / 2}]]
    if {$entry_x <= $middle} {
        return [concat [serpentine $west $band 1 west] [serpentine $east $band 0 east]]
    }
    return [concat [serpentine $east $band 1 east] [serpentine $west $band 0 west]]
}

proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Split the core domain into stripes of equal count from west to east
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [chain_order [lrange $core_flops $first $last] [port_x "scan_in\[$chain\]"]]
}
dict set chains $core_chains [chain_order [dict get $domains axi_clk] [port_x "scan_in\[$core_chains\]"]]

# Drive scan_out from the chain's last flop. The RTL ties the port low, so the tie cell
# goes and a buffer takes its place, on the tie's net, or ahead of any port buffer.
proc connect_scan_out {port source} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
        set driver [net_driver $net]
    }
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "$port is not tied off"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        error "the tie of $port drives other loads"
    }
    odb::dbInst_destroy [$driver getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_[regsub -all {\D} $port {}]"]
    [$buffer findITerm A] connect [[$source findITerm QN] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
}

# Wire each chain from scan_in through the SI pins to scan_out
set file_name [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $file_name w]
dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $file "$chain $position [$inst getName]"
        incr position
    }
    connect_scan_out "scan_out\[$chain\]" [lindex $flops end 0]
    puts [format "Scan chain %d: %d flops from scan_in\[%d\] to scan_out\[%d\]" $chain [llength $flops] $chain $chain]
}
close $file
puts "Scan: chain order written to $file_name"
