# Before global routing of ktf

# The flow reroutes incrementally around power recovery, which this flow leaves off, and
# without GLOBAL_ROUTE_ARGS. On the context channel's overflow that reroute stopped with
# GRT-0116, and once allowed to end with overflow it dropped the routes (EST-0005). With
# repair and power recovery off no cell changes between the two calls, so skip them then;
# otherwise let the reroute end with overflow for the detailed router to clear.
proc ktf_setting {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : 0}]
}

if {[info commands ::ktf_global_route] eq ""} {
    rename ::global_route ::ktf_global_route
    proc ::global_route {args} {
        set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
        if {$incremental && [ktf_setting SKIP_INCREMENTAL_REPAIR] && ![ktf_setting RECOVER_POWER]} {
            puts "Global route: skipped global_route $args, no cell has changed since the route"
            return
        }
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::ktf_global_route {*}$args
    }
}
