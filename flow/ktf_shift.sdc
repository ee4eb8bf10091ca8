# Scan shift mode constraints of ktf (ps, fF)

# Clocks
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name axi_clk -period 4000 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 57 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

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

# Select the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# Bypass the clock gates and reset synchronizers, as the tester holds test_mode high
set_case_analysis 1 [get_ports test_mode]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

set control_ports [get_ports {axil_* axi_rst_n scan_in[8] scan_out[8]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $control_ports} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $control_ports} {
        lappend core_outputs $port
    }
}
set control_inputs [get_ports -filter "direction == input" {axil_* axi_rst_n scan_in[8]}]
set control_outputs [get_ports -filter "direction == output" {axil_* scan_out[8]}]

set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$control -max 1000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 1000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs
