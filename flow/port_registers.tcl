# Registers on the port paths of ktf

proc ktf_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc ktf_is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc ktf_is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# The first register behind each data input and the last one ahead of each output, reached
# through combinational cells alone, as a dict of instance name to port. Clocks, resets and
# scan controls are left out, since sign-off holds the scan controls and bounds the resets
# apart from the clocks.
proc ktf_port_registers {} {
    set block [ord::get_db_block]
    set skipped {clk axi_clk rst_n axi_rst_n scan_en test_mode}
    set registers {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $port in $skipped || $net eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set seen [dict create [$net getName] 1]
        set nets [list $net]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {$forward == ([$iterm getIoType] eq "OUTPUT")} {
                        continue
                    }
                    if {[ktf_is_sequential $inst]} {
                        if {[ktf_is_register $inst]} {
                            dict set registers [$inst getName] $port
                        }
                        continue
                    }

                    # Step through the cell, forward to its output or back to its inputs
                    set onward {}
                    foreach other [$inst getITerms] {
                        if {($forward && [$other getIoType] eq "OUTPUT")
                            || (!$forward && [$other isInputSignal])} {
                            lappend onward $other
                        }
                    }
                    foreach other $onward {
                        set other_net [$other getNet]
                        if {$other_net ne "NULL" && ![dict exists $seen [$other_net getName]]} {
                            dict set seen [$other_net getName] 1
                            lappend next $other_net
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $registers
}

# Clock pin of a register, clock gate or macro, or an empty string
proc ktf_clock_iterm {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
    } elseif {[ktf_is_register $inst] || [string match ICG* [$master getName]]} {
        set iterm [$inst findITerm CLK]
    } else {
        return ""
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return $iterm
}

# Latency of a pin on a clock at one corner, midway between early and late, as the port
# budgets measure the mean. A late arrival alone lies about 20 ps after it at SS.
proc ktf_clock_latency {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc ktf_iterm_latency {iterm clock} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [ktf_clock_latency $pin $clock slow]
}
