# Hold endpoint classes

# Sourced after flow/setup.tcl in a session with timing loaded. hold_class sorts a hold path end into one of:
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
proc hold_class {path_end} {
    set start [get_property $path_end startpoint]
    set start_inst [pin_inst $start]
    if {$start_inst == "NULL" || [$path_end is_output_delay]} {
        return port
    }
    set end_name [get_full_name [[$path_end path] pin]]
    set end_inst [pin_inst [[$path_end path] pin]]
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
