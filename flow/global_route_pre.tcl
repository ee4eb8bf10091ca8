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

        # Time the first route before anything repairs it
        if {!$incremental} {
            set_propagated_clock [all_clocks]
            estimate_parasitics -global_routing
            puts [format "Flow mode on the global routes before repair: setup at SS %.1f ps, TNS %.1f ps; hold at FF %.1f ps; hold at SS %.1f ps" \
                [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
                [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
        }
    }
}

# Route the clock nets on M5 to M7. On M4 to M7 they shared M4, 37% used, with the crowded
# mouth of the context channel, and the router sent clknet_3_0_0_clk_regs round it. M5, M6 and
# M7 were 15%, 20% and 3% used, and their lower resistance brings the routed insertion delay
# nearer the tree's estimate on M5. The tree builder gives its 48 upper nets rules of its
# own. A rule of double width and spacing on more of them, on every clock net or on the 232
# that drive no register, made the router drop it net by net (GRT-0273), each time after ten
# more congestion iterations, so the other clock nets keep the default rule.
set_routing_layers -clock M5-M7

# Repair setup first, then hold with a bound on the buffers it may add (RSZ-0060). The hold
# repair stalls on one write-back word's scan input and then adds a buffer an iteration
# without gain until its bound: on the global routes of 2029c73 at -36.2 ps after about
# 1,850 buffers (1.5%, 45 min), on those of 02a2107 at -6.7 ps on
# u_scheduler.writeback_word[324]/SI after 274 buffers, still adding them 300 iterations
# later. The bound of 0.3% (about 370 buffers) ends it soon after such a stall. The bound
# ends the repair with an error, which is taken here, and keeps the buffers it added; the
# repair step after global routing (grt_repairs.tcl) mends the hold that is left.
proc repair_timing_helper {args} {
    set margins [list -setup_margin [ktf_setting SETUP_SLACK_MARGIN] -hold_margin [ktf_setting HOLD_SLACK_MARGIN]]
    log_cmd repair_timing -setup {*}$margins -repair_tns 100 {*}$args -verbose
    if {[catch {log_cmd repair_timing -hold {*}$margins -max_buffer_percent 0.3 {*}$args -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "Hold repair: stopped at its buffer bound ($message)"
    }
}

# Repair slew on the global routes to 20% under the limit, since the extraction of the routed
# block is slower. With no margin the routed block of 560a299 had 320 pins over the 320 ps
# limit at SS in sign-off's extraction (runs/route_fourth.rst).
set ::env(SLEW_MARGIN) 20
# Repair load capacitance to 20% under the limit for the same reason: the routed block of
# 971c91a had one pin over its limit in sign-off's extraction (29.7 fF against 23.04 fF,
# runs/limit_modules.rst), which appeared only on the detailed routes.
set ::env(CAP_MARGIN) 20
