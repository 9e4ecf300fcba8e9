# Shift-mode hold repair, and hold repair by endpoint class

# Run as openroad -exit -no_init flow/shift_hold.tcl with FLOW_VARS and DATABASE, a database with the trees
# built and the scan clock branches balanced. Rewrites DATABASE in place. With GLOBAL_ROUTE=1 the database must
# hold global routes: parasitics come from them, and the nets that the repair changes are routed again globally
# before the database is written. SHIFT_HOLD_MARGIN (ps) replaces the flow's hold margin. HOLD_MODE=func repairs
# with the functional constraints instead of the shift constraints. CLASS_HOLD_MARGINS ("scan 18 data 14", say)
# then repairs the endpoints of each class named (flow/hold_classes.tcl) to a margin of its own, above the first.
#
# The tree stage repairs hold with the functional constraints only. In shift mode the ports are timed against
# the mean scan_clk arrival with a zero minimum delay, every register is clocked by scan_clk, and paths between
# the functional clock domains become paths within one clock. The raw resets, the AHB and DFE inputs and the
# crossings then miss hold at the late leaves. These paths are repaired here with the shift constraints at both
# corners: once on the tree stage's placement estimate, and again on the global routes before detailed routing.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/hold_classes.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "shift"}]
if {$mode ni {func shift}} {
    utl::error FLW 956 "HOLD_MODE is $mode, not func or shift"
}
if {$mode == "func"} {
    read_sdc $::env(PROJECT_DIR)/flow/flow.sdc
} else {
    read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
}
puts "shift_hold: $mode mode"
set global_routes [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
if {$global_routes} {
    if {![grt::have_routes]} {
        utl::error FLW 991 "$::env(DATABASE) holds no global routes"
    }
    # Compute pin access before the stored routes are read (flow/grt_parasitics.tcl)
    pin_access
    global_route -start_incremental
    estimate_parasitics -global_routing
    puts "shift_hold: global routing parasitics, with pin access computed again"
} else {
    estimate_parasitics -placement
    puts "shift_hold: placement estimate of the parasitics"
}
set_dont_use $::env(DONT_USE_CELLS)

# Judge hold in shift mode before repair
puts "shift_hold: before repair, $mode mode"
report_worst_slack -min
report_tns -min

# Repair hold without giving up the shift setup margin
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
if {[info exists ::env(SHIFT_HOLD_MARGIN)]} {
    set hold_margin $::env(SHIFT_HOLD_MARGIN)
}
puts "shift_hold: hold margin $hold_margin ps"

# Let repair buffer the inputs of the DAC port flops
# The port flops are held don't-touch after the tree stage, with their lanes, so that nothing resizes or moves them.
# Hold repair then stopped with RSZ-3009 where a scan or data input of such a flop needed a buffer, since it found
# no load that it may reconnect. The flops are released for this repair alone; their lanes stay don't-touch, and the
# flops must come out with the master and place they went in with.
set held_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^u_dac/dac_(data|valid)} [$inst getName]] &&
            [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend held_flops [list $inst [[$inst getMaster] getName] [$inst getLocation]]
        $inst setDoNotTouch 0
    }
}
puts "shift_hold: [llength $held_flops] DAC port flops released for the repair"

# Keep repair off the ADC lanes
# Each lane, from its pin to its flop, is matched to the flop's adc_fclk insertion and held don't-touch, so it takes
# no hold buffer, and repair stopped with RSZ-3009 on the pin of one. Their shift-mode hold is met where it arises,
# by clocking the lane flops before the mean scan_clk arrival (flow/test_clocks.tcl), and judged by sign-off; this
# exclusion is this repair's alone and is not written out.
set_false_path -hold -to [get_pins {u_adc/word*/D}]

# Keep repair off the DAC lanes in func mode, as global routing does (flow/pre_global_route.tcl)
# With one corner per session their hold is judged by make forward-lanes and sign-off.
if {$mode == "func"} {
    set_false_path -hold -to [get_ports {dac_data[*] dac_valid}]
}

# Keep func setup margin; shift mode has microseconds of it
set setup_margin [expr {$mode == "func" ? 20 : 0}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Repair each class named in CLASS_HOLD_MARGINS to its own margin, with the other classes' endpoints under that
# margin taken out of the hold check for the repair alone
proc repair_class {class margin setup_margin} {
    set others {}
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
            -slack_max $margin] {
        if {[$path_end is_unconstrained]} {
            continue
        }
        if {[hold_class $path_end] == $class} {
            incr count
        } else {
            lappend others [[$path_end path] pin]
        }
    }
    puts "shift_hold: class $class, $count endpoints under $margin ps, [llength $others] of other classes set aside"
    if {$count == 0} {
        return
    }
    if {[llength $others] > 0} {
        set_false_path -hold -to $others
    }
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    if {[llength $others] > 0} {
        unset_path_exceptions -hold -to $others
        set probe [lindex $others 0]
        set ends [find_timing_paths -path_delay min -to $probe]
        if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
            utl::error FLW 957 "the hold check to [get_full_name $probe] did not come back after the class repair"
        }
    }
}
if {[info exists ::env(CLASS_HOLD_MARGINS)]} {
    foreach {class margin} $::env(CLASS_HOLD_MARGINS) {
        if {$class ni {hclk_entry port sram scan crossing data} || ![string is double -strict $margin]} {
            utl::error FLW 958 "CLASS_HOLD_MARGINS holds '$class $margin', not a class and a margin in ps"
        }
        if {$margin > $hold_margin} {
            repair_class $class $margin $setup_margin
        }
    }
}
foreach entry $held_flops {
    lassign $entry inst master location
    if {[[$inst getMaster] getName] != $master || [$inst getLocation] != $location} {
        utl::error FLW 992 "repair changed the DAC port flop [$inst getName]"
    }
    $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
if {$global_routes} {
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "shift_hold: after repair"
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_checks -path_delay min -format end -group_path_count 5
# Drop the access points again, as global routing does, since repair updates them in an order that does not repeat
if {$global_routes} {
    foreach access_point [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
}
write_db $::env(DATABASE)
