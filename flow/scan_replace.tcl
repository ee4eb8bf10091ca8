# Scan flop replacement of ktf

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and threshold. The database's
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# SI loops back to the flop's own QN until the chains are stitched after global placement,
# which gives every QN the one scan load it will have. The synchronizer flops have no twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Keep the core's synchronizer of axi_rst_n off the chains, as the reset synchronizers
    if {[regexp {^u_control_seen\.stage_(first|second)\M} [$inst getName]]} {
        lappend kept $inst
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master -> drive threshold]} {
        if {[string match DFF* $master] || [string match SDF* $master]} {
            lappend kept $inst
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    # Note the connections and place, then drop the old flop
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Build the scan flop on the same nets and place
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [odb::dbNet_create $block "${name}_QN"]
        } elseif {$net eq "NULL"} {
            error "flop $name has no $pin net"
        }
        [$flop findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    incr swapped
}

# Allow only the six synchronizer flops to stay unscanned
set unscanned [lmap inst $kept {$inst getName}]
foreach name $unscanned {
    if {![regexp {^u_((core|control)_reset|control_seen)\.stage_(first|second)\M} $name]} {
        error "flop $name has no scan twin"
    }
}
if {[llength $unscanned] != 6} {
    error "expected 6 synchronizer flops, found [llength $unscanned]: $unscanned"
}
puts "Scan: $swapped flops swapped to SDFH, [llength $unscanned] synchronizer flops kept"
