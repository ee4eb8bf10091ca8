# Before the clock trees of ktf

# Take the SRAM clock pins off the clock net, so that the tree builder gives the macros no
# tree of their own; cts_post.tcl hangs each on the register tree beside it.
set ::ktf_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
        error "macro [$inst getName] has no clk pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has an unconnected clk pin"
    }
    lappend ::ktf_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
}
if {[llength $::ktf_sram_clocks] != 10} {
    error "expected 10 SRAM clock pins, found [llength $::ktf_sram_clocks]"
}
puts "Clock: [llength $::ktf_sram_clocks] SRAM clock pins taken off [lsort -unique [lmap entry $::ktf_sram_clocks {lindex $entry 1}]]"

# Estimate the tree's wires on M5, where the tree is routed, rather than at the platform's
# average clock resistance
set_wire_rc -clock -layer M5
