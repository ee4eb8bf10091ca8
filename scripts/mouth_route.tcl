# Global route of a placed ktf for the context pair's figures

# Run from the flow, which supplies the platform's settings:
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/mouth_route.tcl RUN_LOG_NAME_STEM=mouth_route
# with MOUTH_ODB the placed database, MOUTH_NETS the list of scripts/mouth_report.py and
# MOUTH_OUTPUT the routed database to write, beside which the lengths go to _lengths.txt. No clock tree is built, so the clock nets are
# routed as nets, and those above 500 pins are left out.
read_db $::env(MOUTH_ODB)

# Legalize a global placement
detailed_placement
check_placement

# Route as the flow does, clocks on M5 to M7
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-M7
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
    -skip_large_fanout_nets 500 -congestion_report_file [file rootname $::env(MOUTH_OUTPUT)]_congestion.rpt

# Report each context net's routed length
set file [open $::env(MOUTH_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set nets {}
foreach name $names {
    lappend nets {*}[get_nets $name]
}
if {[llength $nets] != [llength $names]} {
    error "found [llength $nets] of the [llength $names] context nets"
}
puts "Mouth: [llength $names] context nets"
report_wire_length -net $nets -global_route -file [file rootname $::env(MOUTH_OUTPUT)]_lengths.txt

write_db $::env(MOUTH_OUTPUT)
