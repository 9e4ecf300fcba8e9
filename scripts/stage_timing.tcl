# Slack by clock at one corner

# Run as openroad -exit -no_init scripts/stage_timing.tcl with FLOW_VARS, DATABASE and TIMING_CORNER (slow for setup,
# fast for hold). SPEF names extracted parasitics; with GLOBAL_ROUTE set, a globally routed database is routed
# again for its parasitics; without either the placement estimate is used.

source $::env(FLOW_VARS)
set corner $::env(TIMING_CORNER)
set check [expr {$corner == "slow" ? "max" : "min"}]

# Load one corner
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
puts "stage_timing: $corner corner, reading $::env(DATABASE)"
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
if {[info exists ::env(SPEF)]} {
    puts "stage_timing: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    puts "stage_timing: global routing parasitics, from the routes stored in the database, with pin access"
    source $::env(FLOW_DIR)/grt_parasitics.tcl
    global_route_parasitics
} else {
    puts "stage_timing: placement estimate of the parasitics"
    estimate_parasitics -placement
}

# Sum the slack of every timing endpoint by the clock that captures it, with set_max_delay paths apart
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
        continue
    }
    set clock [$path_end target_clk]
    set group [expr {[$path_end is_path_delay] ? "max_delay" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set failing $group 0
    }
    if {$slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
    if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
        dict incr failing $group
    }
}

# Report
set label [expr {$check == "max" ? "setup" : "hold"}]
foreach group [lsort [dict keys $worst]] {
    puts [format "stage_timing: %s %s %-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
        $corner $label $group [dict get $worst $group] [dict get $total $group] [dict get $failing $group]]
}
