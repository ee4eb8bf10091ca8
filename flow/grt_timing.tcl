# Functional-mode timing of ktf after global routing

# Read the block alone, since the flow's written constraints carry port delays with
# reference pins, which OpenSTA can't replace
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time with the global routes, read back from the guides
if {![grt::have_routes]} {
    read_guides $::env(RESULTS_DIR)/route.guide
}

# Read the constraints as sign-off does, with the scan controls held
unset -nocomplain ::env(KTF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(KTF_SDC_FILE)
estimate_parasitics -global_routing

puts [format "Functional mode: setup at SS %.1f ps, TNS %.1f ps; hold at FF %.1f ps, TNS %.1f ps; hold at SS %.1f ps" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] \
    [worst_slack -corner slow -min]]

# Group the failing endpoints by start and end register, with bit indices folded
foreach {corner kind} {slow max fast min} {
    set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0]
    set groups {}
    foreach path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        regsub -all {\[\d+\]} $from {[*]} from
        regsub -all {\[\d+\]} $to {[*]} to
        set key "$from -> $to"
        set slack [get_property $path slack]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack]
        }
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    puts "Functional mode: [llength $paths] endpoints fail [expr {$kind eq "max" ? "setup" : "hold"}] at $corner"
    set rows {}
    dict for {key value} $groups {
        lappend rows [list {*}$value $key]
    }
    foreach row [lrange [lsort -real -index 1 $rows] 0 14] {
        puts [format "  %5d %8.1f %s" {*}$row]
    }
}

report_checks -corner slow -path_delay max -format full_clock_expanded -digits 1
report_checks -corner fast -path_delay min -format full_clock_expanded -digits 1
