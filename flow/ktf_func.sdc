# Functional mode constraints of ktf (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 57 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Add 30 ps between the two clocks, in both directions and for setup and hold. The axi_clk
# edge may arrive that much before or after the clk edge at the pins, and a source latency
# of -30/+30 on axi_clk would also charge the 60 ps spread to paths within axi_clk.
set_clock_uncertainty -from clk -to axi_clk -setup 87
set_clock_uncertainty -from clk -to axi_clk -hold 38
set_clock_uncertainty -from axi_clk -to clk -setup 58
set_clock_uncertainty -from axi_clk -to clk -hold 38

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" trk_*]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much. Their Liberty has a typical view only, which stands in for
# both the slow and the fast corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold scan and test controls in their functional state. The layout flow sets KTF_SCAN_FREE
# and leaves both free, so that repair also sees the scan shift paths.
if {![info exists ::env(KTF_SCAN_FREE)]} {
    # Keep every scan flop on its functional input
    set_case_analysis 0 [get_ports scan_en]

    # Keep the clock gates and reset synchronizers in mission mode
    set_case_analysis 0 [get_ports test_mode]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# Set the delays of an interface's inputs and outputs alike
proc set_port_budget {reference budget ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $ports"
    }
}

set_port_budget $core 380 cl_*
set_port_budget $core 425 seed_*
set_port_budget $core 515 trk_*
set_port_budget $control 950 axil_*

# Give the scan and test ports the tightest budget of their clock's interfaces. They carry
# no functional data, but nothing may stay unconstrained.
set_port_budget $core 380 {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
    set_port_budget $core 380 [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_port_budget $control 950 {scan_in[8] scan_out[8]}

# In the layout flow, where both controls are free, bound them by the shift clock's period
# from the pin. Either changes only while the clocks run at the 250 MHz shift rate, or stays
# static through a capture, so no path from them has to fit one functional cycle. Sign-off
# holds both by case analysis in each mode and never sees this bound.
if {[info exists ::env(KTF_SCAN_FREE)]} {
    set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}

# Give each reset a zero input delay on its own clock, so that no input lacks one. The bound
# below replaces the clock relation on every path from the pin. No reference pin here: its
# latency would count in the arrival of a path whose clock latency the bound ignores, and
# charge a reset that gates an output combinationally with the whole tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# Bound the core reset to one clk cycle from its pin. The pin clears the first two stages of
# its synchronizer and gates the core's ready and valid outputs, and with test_mode at 0 no
# other register takes it: two plain stages pass both of its edges on to the logic. So only
# the length of the path matters, and the minimum length of rst_n counts it.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# Bound the control reset to one axi_clk cycle from its pin at the AXI outputs that it gates
set_max_delay 1886 -ignore_clock_latency -from [get_ports axi_rst_n]

# Bound it to one clk cycle at the registers that it reaches, the clears and the third stage of
# its own synchronizer and the first stage of the core's synchronizer of it. The minimum length
# of axi_rst_n counts these paths at one clk cycle, and the core must see the pin before the
# control registers change.
set_max_delay 943 -ignore_clock_latency -from [get_ports axi_rst_n] -to [all_registers -data_pins]
set_max_delay 943 -ignore_clock_latency -from [get_ports axi_rst_n] -to [all_registers -async_pins]

# Drop the resets' hold checks, since their edges have no fixed relation to either clock. The
# layout flow keeps them instead, from the mean clock arrival, as the tester drives both pins
# in shift mode, so that its hold repair covers the reset paths that shift mode checks.
#
# Give that arrival as a number: the mean at the fast corner, where hold is tightest, less the
# 5% early derate. A reference pin here would move the maximum arrival as well, by the whole
# tree, and the flow would repair the reset paths against a tighter bound than sign-off's.
# At the slow corner the number lies earlier than the tree, so the check is pessimistic there.
if {[info exists ::env(KTF_SCAN_FREE)]} {
    set_input_delay -clock clk -min [expr {0.95 * [mean_clock_arrival clk fast]}] [get_ports rst_n]
    set_input_delay -clock axi_clk -min [expr {0.95 * [mean_clock_arrival axi_clk fast]}] [get_ports axi_rst_n]
} else {
    set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}
