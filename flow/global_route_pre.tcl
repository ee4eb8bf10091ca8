# Before global routing of ktf

# Let every incremental reroute end with overflow too. The flow passes GLOBAL_ROUTE_ARGS
# only to the first route, and its reroute after power recovery stopped with GRT-0116 on
# the context channel's overflow, which the detailed router is left to clear.
if {[info commands ::ktf_global_route] eq ""} {
    rename ::global_route ::ktf_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::ktf_global_route {*}$args
    }
}
