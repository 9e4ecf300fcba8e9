# Clock arrivals by tree, one mode and one corner

# Run as openroad -exit -no_init scripts/clock_step.tcl with FLOW_VARS, DATABASE (a database with the trees built),
# TIMING_CORNER (slow or fast) and MODE (func or shift). SPEF names extracted parasitics; with GLOBAL_ROUTE=1 the
# global routes stored in the database give them, after pin access is computed again (flow/grt_parasitics.tcl).
#
# For each functional clock tree (flow/setup.tcl, clock_domain), prints the number of register clock pins, the
# arrival at the clock mux's output that feeds it, and the mean register arrival, early (hold) and late (setup), so
# that two runs of one layout (global routes and extraction, say) show which part of the clock path moved: the
# shared path up to the muxes or a tree below them. In shift mode it also prints the mean scan_clk arrival that the
# port budgets count from (mean_clock_arrival of the sign-off SDC helpers).

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
    utl::error FLW 949 "clock_step: TIMING_CORNER $corner and MODE $mode, not slow or fast and func or shift"
}
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
set sdc [expr {$mode == "func" ? "$::env(PROJECT_DIR)/flow/flow.sdc" : "$::env(PROJECT_DIR)/constraints/shift.sdc"}]
read_sdc $sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
    read_spef $::env(SPEF)
    set source "extracted ($::env(SPEF))"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) != "0"} {
    source $::env(FLOW_DIR)/grt_parasitics.tcl
    global_route_parasitics
    set source "global routes with pin access"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
puts "clock_step: $mode mode, $corner corner, $::env(DATABASE), parasitics from $source"

# Return the output pin of the clock mux cell that drives a register's clock, or "" where none is found
proc mux_pin {inst} {
    set pin [$inst findITerm CLK]
    while {$pin != "NULL" && [$pin getNet] != "NULL"} {
        set driver [net_driver [$pin getNet]]
        if {$driver == "NULL"} {
            return ""
        }
        set source [$driver getInst]
        foreach {mux clock} $::clock_muxes {
            if {[inside $source $mux]} {
                return "[$source getName]/[[$driver getMTerm] getName]"
            }
        }
        set pin [$source findITerm A]
        if {$pin == "NULL"} {
            set pin [$source findITerm CLK]
        }
    }
    return ""
}

set block [ord::get_db_block]
set count 0
set lates {}
set earlies {}
set muxes {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] == "NULL" || ![regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set tree [clock_domain $inst]
    if {$tree == ""} {
        set tree none
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        continue
    }
    dict lappend lates $tree $late
    dict lappend earlies $tree $early
    if {![dict exists $muxes $tree]} {
        dict set muxes $tree [mux_pin $inst]
    }
    incr count
}
if {$count == 0} {
    utl::error FLW 948 "clock_step: no register clock pin has an arrival"
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
puts [format "clock_step: %-10s %6s %-34s %10s %10s %10s %10s" tree pins mux_output mux_early mux_late reg_early reg_late]
dict for {tree values} $lates {
    set mux [dict get $muxes $tree]
    set mux_early -
    set mux_late -
    if {$mux != ""} {
        set mux_early [format %.1f [get_property [get_pins $mux] arrival_min_rise]]
        set mux_late [format %.1f [get_property [get_pins $mux] arrival_max_rise]]
    }
    puts [format "clock_step: %-10s %6d %-34s %10s %10s %10.1f %10.1f" $tree [llength $values] $mux $mux_early \
        $mux_late [mean [dict get $earlies $tree]] [mean $values]]
}
puts [format "clock_step: all        %6d registers, mean early %.1f, late %.1f ps" $count \
    [mean [concat {*}[dict values $earlies]]] [mean [concat {*}[dict values $lates]]]]
if {$mode == "shift"} {
    puts [format "clock_step: mean scan_clk arrival of the port budgets %.1f ps" [mean_clock_arrival scan_clk]]
}
