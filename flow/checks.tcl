# Flow checks of ktf

# Stop on anything that check_setup reports
proc check_constraints_complete {{checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}}} {
    utl::teeStringBegin
    check_setup -verbose {*}$checks
    set found [string trim [utl::teeStringEnd]]
    if {$found ne ""} {
        error "check_setup reports problems"
    }
    puts "check_setup: clean"
}

# Stop on any warning while an SDC is read, such as a name that matches nothing
proc read_sdc_strictly {file} {
    utl::teeStringBegin
    read_sdc $file
    set found [string trim [utl::teeStringEnd]]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $found line]} {
        error "reading [file tail $file]: $line"
    }
    puts "[file tail $file]: read without warnings"
}

# Stop on any supply pin or shape that the grid does not reach
proc check_supplies {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}
