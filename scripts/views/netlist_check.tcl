# Read-back of the ktf netlist, parasitics and constraints of one mode

source [file join [file dirname [info script]] session.tcl]

set mode $::env(VIEW_MODE)

# Read the slow corner and the views as the chip's timer would
set libraries [view_read_libraries ss]
puts "Netlist check: $mode mode, [llength $libraries] libraries of the slow corner"
read_verilog $::env(VIEW_NETLIST)
link_design ktf
puts "Netlist check: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Every driver with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set loaded {}
set floating 0
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # Take a port's net by its name, which the netlist gives it
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "Netlist check: unannotated driver $name is no pin or port"
    }
    if {![llength $net] || $net eq "NULL"} {
        incr floating
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    }
}
puts "Netlist check: $floating unannotated drivers without a net, [llength $loaded] with a load"
if {[llength $loaded]} {
    error "Netlist check: [llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 4]"
}

# Both clocks and a delay on every port that carries data
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {axi_clk clk}} {
    error "Netlist check: clocks $clocks, not clk and axi_clk"
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -verbose
set listing [sta::redirect_string_end]
puts [join [lrange [split $listing \n] 0 19] \n]
set unconstrained [regexp -all -line {^\s+\S} $listing]
puts "Netlist check: clocks $clocks, $unconstrained unclocked or unconstrained items"

# Leave nothing untimed in the functional mode
# In scan shift OpenSTA passes no edge through a clock gate whose test enable is held high, so
# the flops behind the gates stay untimed there.
if {$mode eq "func" && $unconstrained} {
    error "Netlist check: $unconstrained unclocked or unconstrained items in the functional mode"
}

# Report the timing of the mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "Netlist check: $mode mode read and timed"
