# Read-back of the ktf netlist with filler and tap cells

source [file join [file dirname [info script]] session.tcl]

# Read the platform's technology, cells and SRAMs, then link the netlist
# The link uses the LEF views alone, as an LVS tool sees the netlist. The SRAMs' Liberty has no
# supply pins, so with it the SRAMs' supply connections would be dropped.
set lef_dir [file join $::view_platform lef]
read_lef -tech [file join $lef_dir asap7_tech_1x_201209.lef]
foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef} {
    read_lef -library [file join $lef_dir $name]
}
read_verilog $::env(VIEW_NETLIST)
link_design ktf
set block [ord::get_db_block]

# Count the linked instances by kind, and the supply connections
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
        dict incr kinds "[$master getType] cells"
    } elseif {[$master isBlock]} {
        dict incr kinds macros
    } else {
        dict incr kinds "logic cells"
    }
}
set total [llength [$block getInsts]]
puts "Physical netlist check: $total instances, [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"

# Compare with the final database
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VIEW_ODB)
set final [llength [[[$reference getChip] getBlock] getInsts]]
if {$total != $final} {
    error "Physical netlist check: $total instances linked, the database has $final"
}

# Every instance's supply pins on VDD and VSS
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
puts "Physical netlist check: $unpowered supply pins unconnected"
if {$unpowered} {
    error "Physical netlist check: $unpowered supply pins are not connected"
}
puts "Physical netlist check: all $final instances of the database linked with their supplies"
