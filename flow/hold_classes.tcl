# Hold endpoint classes

# Sourced after flow/setup.tcl in a session with timing loaded. hold_class sorts a hold path end into one of:
#   hclk_entry  the endpoint is a register on the hclk tree and the path starts at an input port or on another tree
#   port      the path starts at an input port or ends at an output port
#   sram      the endpoint is an SRAM macro pin
#   scan      the endpoint is a scan flop's SI or SE pin
#   crossing  launch and capture registers lie on different functional clock trees
#   data      any other register input
# hold_endpoints.tcl measures hold by these classes, and shift_hold.tcl repairs them with a margin each.

# Return the instance of a pin, or NULL for a port
proc pin_inst {pin} {
    if {[$pin is_top_level_port]} {
        return NULL
    }
    return [sta::sta_to_db_inst [$pin instance]]
}

# Return the functional clock tree of a register or macro, or "" where none is found
proc tree_of {inst} {
    if {$inst == "NULL"} {
        return ""
    }
    if {[[$inst getMaster] isBlock]} {
        set net [[$inst findITerm clk] getNet]
        set driver [net_driver $net]
        while {$driver != "NULL"} {
            set source [$driver getInst]
            foreach {mux clock} $::clock_muxes {
                if {[inside $source $mux]} {
                    return $clock
                }
            }
            if {[$source findITerm CLK] != "NULL"} {
                return [clock_domain $source]
            }
            set input [$source findITerm A]
            if {$input == "NULL"} {
                return ""
            }
            set driver [net_driver [$input getNet]]
        }
        return ""
    }
    if {[$inst findITerm CLK] == "NULL"} {
        return ""
    }
    return [clock_domain $inst]
}

# Return the class of a hold path end
# hclk_entry is kept apart because its step from the global routes to the extracted layout differs from that of the
# other ports in shift mode: the port budgets count from the mean scan_clk arrival over every register, and on the
# second build with scan chains in clock order that mean fell 31 ps more than the hclk registers' clock did (run
# record "Hold by endpoint class before detailed routing").
proc hold_class {path_end} {
    set start [get_property $path_end startpoint]
    set start_inst [pin_inst $start]
    if {[$path_end is_output_delay]} {
        return port
    }
    set end_name [get_full_name [[$path_end path] pin]]
    set end_inst [pin_inst [[$path_end path] pin]]
    if {![[$end_inst getMaster] isBlock] && [tree_of $end_inst] == "hclk" &&
            ($start_inst == "NULL" || [tree_of $start_inst] != "hclk")} {
        return hclk_entry
    }
    if {$start_inst == "NULL"} {
        return port
    }
    if {[[$end_inst getMaster] isBlock]} {
        return sram
    }
    if {[lindex [split $end_name /] end] in {SI SE}} {
        return scan
    }
    if {[tree_of $start_inst] != [tree_of $end_inst]} {
        return crossing
    }
    return data
}
