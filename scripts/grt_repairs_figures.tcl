# Sign-off figures of a global-routed database of ktf on its global routes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/port_registers.tcl
set start [clock seconds]
set input $::env(KTF_GRT_INPUT)
read_db $::env(RESULTS_DIR)/$input
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
    error "$input has no global routes"
}

# Read the constraints as sign-off does, with the scan controls held
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(KTF_SDC_FILE)
estimate_parasitics -global_routing

proc slew_violations {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc endpoints_failing {corner kind} {
    return [llength [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0]]
}

# Report setup and hold per corner
foreach corner {slow fast} {
    puts [format "Figures %s: %s setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps (TNS %.1f ps, %d endpoints)" \
              $input $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
              [endpoints_failing $corner max] [worst_slack -corner $corner -min] \
              [total_negative_slack -corner $corner -min] [endpoints_failing $corner min]]
}

# Report the outputs' setup
set worst_output 1e9
set outputs_failing 0
foreach path [find_timing_paths -corner slow -path_delay max -to [all_outputs] -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr outputs_failing
    set worst_output [expr {min($worst_output, [get_property $path slack])}]
}
puts [format "Figures %s: %d outputs fail setup at slow, worst %.1f ps" $input $outputs_failing \
          [expr {$outputs_failing ? $worst_output : 0.0}]]

# Report slew over the Liberty limit per corner
foreach corner {slow fast} {
    puts "Figures $input: $corner slew violations [slew_violations $corner]"
}

# Count SLVT sequential cells
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    if {[regexp {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL).*_SL$} [[$inst getMaster] getName]]} {
        incr slvt
    }
}
puts "Figures $input: $slvt SLVT flops and clock gates, $cells instances"

# Report the port registers' spread at SS against 5% of the period
set registers [ktf_port_registers]
foreach clock {clk axi_clk} {
    set mean [mean_clock_arrival $clock slow]
    set band [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set count 0
    set over 0
    set early 0.0
    set late 0.0
    dict for {name port} $registers {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "" || [llength [get_property $pin clocks]] != 1
            || [get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set offset [expr {[ktf_clock_latency $pin $clock slow] - $mean}]
        incr count
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
        if {abs($offset) > $band} {
            incr over
            puts [format "Figures %s: port register %s %+.1f ps from the %s mean" $input $name $offset $clock]
        }
    }
    puts [format "Figures %s: %s %d port registers, mean %.1f ps at SS, %+.1f to %+.1f ps, %d beyond %.2f ps" \
              $input $clock $count $mean $early $late $over $band]
}

# Report register clock-pin slew at SS
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
        incr over
    }
}
puts [format "Figures %s: %d register clock pins over 60 ps at SS, worst %.1f ps at %s" $input $over $worst $worst_pin]

# Report hold with the scan controls free
unset_case_analysis [get_ports {scan_en test_mode}]
foreach corner {fast slow} {
    puts [format "Figures %s: scan controls free, %s hold %.1f ps (TNS %.1f ps, %d endpoints)" $input $corner \
              [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] [endpoints_failing $corner min]]
}
puts "Figures $input: done in [expr {[clock seconds] - $start}] s"
