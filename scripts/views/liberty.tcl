# Liberty model of ktf at one corner

source [file join [file dirname [info script]] session.tcl]

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set work [file join [file dirname $output] work]
file mkdir $work

# Read the libraries of this corner alone
# With two corners in one session the fast model takes nearly the slow clock-to-output, which
# would hide hold misses in the chip's timing.
set libraries [view_read_libraries $corner]
puts "Liberty: $corner corner, [llength $libraries] libraries"

# Read the database and its parasitics
puts "Liberty: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
puts "Liberty: reading $::env(VIEW_SPEF)"
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Read the functional constraints with the trees built
# scan_en and test_mode are held by case analysis while KTF_SCAN_FREE is unset.
set timing_sdc [file join $work ktf_func_${corner}.sdc]
set dropped [view_constraints func $timing_sdc]
puts "Liberty: [join [lmap {command count} $dropped {list $count $command}] { and }] lines left out of $timing_sdc"
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]

# Report the session's timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Report the insertion delay of each clock at its flops and SRAMs
# A pin's delay is taken midway between its early and late arrival, as both carry derates.
foreach clock {clk axi_clk} {
    set groups {flops {} srams {}}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "Liberty: clock pin [get_full_name $pin] has no arrival"
        }
        set group [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "srams" : "flops"}]
        dict lappend groups $group [list $early $late]
    }
    if {![llength [dict get $groups flops]]} {
        error "Liberty: no flop is clocked by $clock"
    }
    dict for {group arrivals} $groups {
        if {![llength $arrivals]} {
            continue
        }
        set middles [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
        puts [format "Liberty: %s insertion at %s, %d %s, early %.1f, mean %.1f, late %.1f ps" $clock $corner \
            [llength $arrivals] $group [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]] \
            [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
            [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]]
    }
}

# Report the arrival at the pins that the port budgets count from
foreach clock {clk axi_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts [format "Liberty: %s budgets count from %s, early %.1f, late %.1f ps" $clock [get_full_name $reference] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# Find the leakage of the block, which the model states as its own
sta::redirect_string_begin
report_power -format json
set power [sta::redirect_string_end]
if {![regexp {"Total"\s*:\s*\{[^\}]*"leakage"\s*:\s*([-0-9.eE+]+)} $power -> leakage]} {
    error "Liberty: no total leakage in the power report"
}
puts [format "Liberty: leakage at %s %.3f mW" $corner [expr {$leakage * 1e3}]]

# Write the model
write_timing_model -library_name ktf_${corner} -cell_name ktf $output

# Give the model its leakage, in the library's unit of 1 pW, and its supplies as pg_pin
# write_timing_model writes VDD and VSS as plain inputs, which the chip would see as unconnected
# data pins.
set file [open $output]
set text [read $file]
close $file
set cell_line "  cell (\"ktf\") \{"
if {[string first $cell_line $text] < 0 || ![regexp {leakage_power_unit\s*:\s*1pW;} $text]} {
    error "Liberty: $output has no cell ktf or no leakage unit of 1 pW"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "Liberty: $output has no nominal voltage"
}
set edits [list $cell_line "$cell_line\n    cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];"]
lappend edits "  voltage_unit                   : \"1v\";" \
    "  voltage_unit                   : \"1v\";\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
foreach {name type} {VDD primary_power VSS primary_ground} {
    set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    if {[string first $plain $text] < 0} {
        error "Liberty: $output has no plain pin $name"
    }
    lappend edits $plain "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
}
foreach {old new} $edits {
    if {[string first $old $text] < 0} {
        error "Liberty: '$old' not found in $output"
    }
}
set text [string map $edits $text]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "Liberty: wrote $output"

# Count the written pins and arcs, and the clocks that each pin is timed against
set supplies {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set pins 0
set arcs {}
set related {}
set name ""
set file [open $output]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> name]} {
        if {$name ni $supplies} {
            incr pins
        }
    } elseif {[regexp {^\s+timing_type : "?([^";]+)"?;} $line -> type]} {
        dict incr arcs $type
    } elseif {[regexp {^\s+related_pin : "?([^";]+)"?;} $line -> clock]} {
        dict set related $name $clock 1
    }
}
close $file
set ports [expr {[llength [$block getBTerms]] - [llength $supplies]}]
dict for {type count} $arcs {
    puts "Liberty: $count $type arcs"
}
puts "Liberty: $pins pins for $ports signal ports"
if {$pins != $ports} {
    error "Liberty: the model has $pins pins and the block $ports signal ports"
}
foreach type {rising_edge setup_rising hold_rising} {
    if {![dict exists $arcs $type]} {
        error "Liberty: the model has no $type arcs"
    }
}

# Check that every AXI4-Lite port is timed against axi_clk alone
# The ready and valid outputs also have an arc from axi_rst_n, which clears them at once. A port
# without a path has no arc. That is allowed for an input that reaches no cell and for an
# output driven by a tie cell.
set timed 0
set idle {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match axil_* $port]} {
        continue
    }
    set sources [expr {[dict exists $related $port] ? [dict keys [dict get $related $port]] : {}}]
    set clocks [lsearch -all -inline -regexp $sources {^(clk|axi_clk)$}]
    if {$clocks eq "axi_clk"} {
        incr timed
        continue
    }
    set cells [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
    set tied [expr {[llength $cells] && [llength [lsearch -all -inline -not -regexp $cells {^TIE(HI|LO)}]] == 0}]
    if {![llength $clocks] && (([$bterm getIoType] eq "INPUT" && ![llength $cells]) || ([$bterm getIoType] eq "OUTPUT" && $tied))} {
        lappend idle $port
        continue
    }
    error "Liberty: $port is timed against [expr {[llength $clocks] ? $clocks : {no clock}}], not axi_clk alone"
}
puts "Liberty: $timed AXI4-Lite ports timed against axi_clk, [llength $idle] unread or tied without arcs:\
 [lsort -dictionary $idle]"
