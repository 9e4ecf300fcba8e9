# Hold endpoints by class, one mode and one corner

# Run as openroad -exit -no_init scripts/hold_endpoints.tcl with FLOW_VARS, DATABASE (a database with the trees built),
# TIMING_CORNER (slow or fast), MODE (func or shift) and TABLE (the file to write). SPEF names extracted parasitics;
# with GLOBAL_ROUTE=1 the global routes stored in the database give them, after pin access is computed again
# (flow/grt_parasitics.tcl), with GLOBAL_ROUTE=stored the same routes read without pin access, as the flow read them
# before, and with GLOBAL_ROUTE=fresh routes made again in this session; without either the placement estimate is used. SLACK_LIMIT_PS (60) bounds the hold slack of the endpoints written.
#
# Each row is one hold endpoint: its class, pin, slack, data arrival (launching clock included) and the clock arrival
# at the capturing register, so that two tables of one layout (global routes and extraction, say) can be compared per
# endpoint by scripts/hold_step.py. The classes are those of flow/hold_classes.tcl.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/hold_classes.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
    utl::error FLW 953 "hold_endpoints: TIMING_CORNER $corner and MODE $mode, not slow or fast and func or shift"
}
set limit [expr {([info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 60.0)}]

# Load one corner
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
puts "hold_endpoints: $mode mode, $corner corner, reading $::env(DATABASE)"
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
set sdc [expr {$mode == "func" ? "$::env(PROJECT_DIR)/flow/flow.sdc" : "$::env(PROJECT_DIR)/constraints/shift.sdc"}]
read_sdc $sdc
set source placement
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
    read_spef $::env(SPEF)
    set source "extracted ($::env(SPEF))"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) == "fresh"} {
    source $::env(FASTROUTE_TCL)
    source $::env(FLOW_DIR)/pre_global_route.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    set source "global routes made again in this session"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) != "0"} {
    if {![grt::have_routes]} {
        utl::error FLW 954 "$::env(DATABASE) holds no global routes"
    }
    if {$::env(GLOBAL_ROUTE) == "stored"} {
        estimate_parasitics -global_routing
        set source "global routes stored in the database, read without pin access"
    } else {
        source $::env(FLOW_DIR)/grt_parasitics.tcl
        global_route_parasitics
        set source "global routes stored in the database, with pin access computed again"
    }
} else {
    estimate_parasitics -placement
}
puts "hold_endpoints: parasitics from $source"

# Write one row per endpoint under the limit
set table [open $::env(TABLE) w]
puts $table "# hold endpoints, $mode mode, $corner corner, parasitics from $source, written by scripts/hold_endpoints.tcl"
puts $table "# class\tendpoint\tslack_ps\tarrival_ps\tcapture_clock_ps\tstartpoint"
set counts [dict create]
set rows 0
set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $limit]
foreach path_end $path_ends {
    if {[$path_end is_unconstrained] || ![$path_end is_check] && ![$path_end is_output_delay]} {
        continue
    }
    set end_pin [[$path_end path] pin]
    set path [$path_end path]
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end_pin]
    set class [hold_class $path_end]
    set slack [sta::time_sta_ui [$path_end slack]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $class $end_name $slack $arrival $capture $start_name]
    dict incr counts $class
    incr rows
}
close $table
foreach class [lsort [dict keys $counts]] {
    puts [format "hold_endpoints: %-8s %6d endpoints under %.0f ps" $class [dict get $counts $class] $limit]
}
if {$rows == 0} {
    utl::error FLW 955 "hold_endpoints: no hold endpoint under $limit ps, so nothing to compare"
}
puts "hold_endpoints: $rows endpoints written to $::env(TABLE)"
