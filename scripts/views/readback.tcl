# Read-back of the ktf abstract and timing model beside the platform

source [file join [file dirname [info script]] session.tcl]

set corner $::env(VIEW_CORNER)
set lef_file $::env(VIEW_LEF)
set liberty_file $::env(VIEW_LIBERTY)
set failures 0

proc judge {passed label detail} {
    if {$passed} {
        puts "Read-back PASS $label: $detail"
    } else {
        puts "Read-back FAIL $label: $detail"
        incr ::failures
    }
}

proc microns {values} {
    return [lmap value $values {format %.3f [expr {$value / 1000.0}]}]
}

# Read the platform's technology, cells and SRAMs, then the block
set lef_dir [file join $::view_platform lef]
read_lef -tech [file join $lef_dir asap7_tech_1x_201209.lef]
foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef} {
    read_lef -library [file join $lef_dir $name]
}
read_lef -library $lef_file
set master [[ord::get_db] findMaster ktf]
if {$master eq "NULL"} {
    error "Read-back: $lef_file has no macro ktf"
}

# Read the final database beside it for comparison
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VIEW_ODB)
set block [[$reference getChip] getBlock]
set die [$block getDieArea]
set scale [expr {1000.0 / [$block getDbUnitsPerMicron]}]

# Outline and class
judge [expr {[$master getType] eq "BLOCK"}] "class" [$master getType]
set size [list [$master getWidth] [$master getHeight]]
set outline [list [expr {round([$die dx] * $scale)}] [expr {round([$die dy] * $scale)}]]
judge [expr {$size eq $outline}] "size" "[microns $size] um, the database [microns $outline] um"

# Every port of the database as a pin of the same direction, layer and shapes
set mismatched {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend mismatched "$name missing"
        continue
    }
    incr pins
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend mismatched "$name [$mterm getSigType] [$mterm getIoType]"
        continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] \
                [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
                [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $expected] ne [lsort $found]} {
        lappend mismatched "$name shapes"
    }
}
set extra [expr {[llength [$master getMTerms]] - $pins}]
judge [expr {![llength $mismatched] && !$extra}] "pins" \
    "$pins of [llength [$block getBTerms]] ports with their direction, layer and shapes, $extra pins more\
[expr {[llength $mismatched] ? ", first mismatches [lrange $mismatched 0 4]" : ""}]"

# Supply pins on M9
foreach name {VDD VSS} {
    set mterm [$master findMTerm $name]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    judge [expr {[dict keys $layers] eq "M9"}] "supply pin $name" \
        [expr {[dict size $layers] ? [join [lmap {layer count} $layers {list $count on $layer}] {, }] : "no shapes"}]
}

# Every routing layer blocked over the outline, and the keep-out named on M1 to M4
set covering {}
set holes {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rectangle eq [list 0 0 {*}$size]} {
        lappend covering $layer
    } else {
        dict lappend holes $layer $rectangle
    }
}
# The layers above M9 stay open for the chip's bumps
set top_level [[[$reference getTech] findLayer M9] getRoutingLevel]
set open {}
set above {}
foreach layer [[$reference getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] in $covering} {
        continue
    }
    if {[$layer getRoutingLevel] <= $top_level} {
        lappend open [$layer getName]
    } else {
        lappend above [$layer getName]
    }
}
judge [expr {![llength $open]}] "obstructions" \
    [expr {[llength $open] ? "outline open on $open" : "outline blocked on M1 to M9, open on [join $above {, }]"}]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set keepout [[$box getTechLayer] getName] [list \
        [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
        [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
}
set marked {}
dict for {layer rectangle} $keepout {
    if {[dict exists $holes $layer] && $rectangle in [dict get $holes $layer]} {
        lappend marked $layer
    }
}
lassign [lindex [dict values $keepout] 0] left bottom right top
judge [expr {[lsort $marked] eq {M1 M2 M3 M4} && [dict size $keepout] == 4}] "keep-out" \
    "[microns [list $left $bottom $right $top]] um,\
 [microns [list [expr {$right - $left}] [expr {$top - $bottom}]]] um, obstructed on [expr {[llength $marked] ? [lsort $marked] : {no layer}}]"

# Read the platform's libraries of this corner and the block's model
set libraries [view_read_libraries $corner]
read_liberty $liberty_file
set cell [get_lib_cells -quiet */ktf]
if {[llength $cell] != 1} {
    error "Read-back: [llength $cell] library cells ktf after reading $liberty_file"
}
puts "Read-back: $corner corner, [llength $libraries] platform libraries and [get_full_name $cell]"

# Every signal pin of the abstract in the model with its direction
set directions {INPUT input OUTPUT output INOUT bidirect}
set modelled {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {![$pin is_bus]} {
        dict set modelled [get_name $pin] [get_property $pin direction]
    }
}
set differences {}
set signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$mterm getName]
    if {![dict exists $modelled $name]} {
        lappend differences "$name missing"
    } elseif {[dict get $modelled $name] ne [dict get $directions [$mterm getIoType]]} {
        lappend differences "$name [dict get $modelled $name]"
    }
}
judge [expr {![llength $differences] && [dict size $modelled] == $signals}] "model pins" \
    "[dict size $modelled] pins in the model, $signals signal pins in the abstract\
[expr {[llength $differences] ? ", first differences [lrange $differences 0 4]" : ""}]"

# The clocks that each pin's arcs count from
# The insertion delay arcs of the clock pins have no source pin.
set related {}
foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL"} {
        dict set related [get_name [$arc_set to]] [get_name [$arc_set from]] [$arc_set role]
    }
}
set untimed {}
set foreign {}
set timed 0
foreach name [dict keys $modelled] {
    if {$name in {clk axi_clk}} {
        continue
    }
    set clocks [expr {[dict exists $related $name] ? [lsearch -all -inline -regexp [dict keys [dict get $related $name]] {^(clk|axi_clk)$}] : {}}]
    if {![llength $clocks]} {
        lappend untimed $name
    } elseif {[string match axil_* $name] && $clocks ne "axi_clk"} {
        lappend foreign "$name $clocks"
    } elseif {[string match axil_* $name]} {
        incr timed
    }
}
set control [llength [lsearch -all [dict keys $modelled] axil_*]]
judge [expr {$timed > 0 && ![llength $foreign]}] "AXI4-Lite timing" \
    "$timed of $control axil_* pins timed against axi_clk alone, [llength $foreign] against clk\
[expr {[llength $foreign] ? ", first [lrange $foreign 0 2]" : ""}]"
puts "Read-back: [llength $untimed] pins without clocked arcs: [lsort -dictionary $untimed]"

# Link the wrapper and time through the block
read_verilog [file join [file dirname [info script]] ktf_wrapper.v]
link_design ktf_wrapper
set instance [get_cells u_ktf]
judge [expr {[get_property $instance ref_name] eq "ktf" && [llength [get_pins u_ktf/*]] == $signals}] "link" \
    "u_ktf of [get_property $instance ref_name] with [llength [get_pins u_ktf/*]] pins"

create_clock -name clk -period 943 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set control_inputs [get_ports -filter "direction == input" axil_*]
set control_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay -clock axi_clk 0 $control_inputs
set_output_delay -clock axi_clk 0 $control_outputs
set_input_delay -clock clk 0 [get_ports -filter "direction == input" {cl_* seed_* trk_*}]
set_output_delay -clock clk 0 [get_ports -filter "direction == output" {cl_* seed_* trk_*}]
# Report a few paths through the block
# The wrapper has no clock tree, so hold at the pins shows the model's whole hold requirement.
puts "Read-back: paths through u_ktf with the clocks at its pins"
report_checks -path_delay max -through [get_pins u_ktf/axil_wvalid] -format end -digits 1
report_checks -path_delay max -through [get_pins u_ktf/axil_rvalid] -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

if {$failures} {
    error "Read-back: $failures checks failed on $lef_file and $liberty_file"
}
puts "Read-back: $lef_file and $liberty_file read and linked at $corner"
