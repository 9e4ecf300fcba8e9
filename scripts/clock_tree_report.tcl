# core_clk insertion delay and skew

# Run as openroad -exit -no_init scripts/clock_tree_report.tcl with FLOW_VARS set to the flow's vars.tcl and
# DATABASE to a database with a built tree. SPEF names extracted parasitics; without it the placement estimate is
# used. INSERTION_LIMIT_PS and SKEW_LIMIT_PS replace the specification's 350 ps and 80 ps, for a check of the check.

source $::env(FLOW_VARS)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]

# Load the slow corner alone
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
puts "clock_tree_report: reading $::env(DATABASE)"
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc

# Measure the tree at SS itself, without the on-chip variation derates
unset_timing_derate
if {[info exists ::env(SPEF)]} {
    puts "clock_tree_report: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    puts "clock_tree_report: global routing parasitics, from the routes stored in the database, with pin access"
    source $::env(FLOW_DIR)/grt_parasitics.tcl
    global_route_parasitics
} else {
    puts "clock_tree_report: placement estimate of the parasitics"
    estimate_parasitics -placement
}

# Collect the rising-edge arrival at every register and SRAM clock pin of core_clk
set arrivals {}
set macro_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name clk
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin == ""} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"core_clk" ni $clocks} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[$master isBlock]} {
        lappend macro_arrivals $arrival
    }
}
if {[llength $arrivals] == 0} {
    puts "clock_tree_report: FAIL, no core_clk sinks found"
    exit 1
}

# Report and judge
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock_tree_report: %d core_clk sinks at SS" [llength $arrivals]]
puts [format "clock_tree_report: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock_tree_report: latest %.1f ps at %s" $latest $latest_pin]
if {[llength $macro_arrivals] > 0} {
    puts [format "clock_tree_report: %d SRAM clock pins from %.1f to %.1f ps" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}
# Leaves whose registers arrive more than LATE_PS (40) after the mean register arrival, which the post-route ECO
# would drive from one level up
set late_limit [expr {[info exists ::env(LATE_PS)] ? $::env(LATE_PS) : 40.0}]
set register_total 0.0
set register_count 0
foreach entry $arrivals {
    if {[string match */CLK [lindex $entry 1]]} {
        set register_total [expr {$register_total + [lindex $entry 0]}]
        incr register_count
    }
}
set register_mean [expr {$register_total / max(1, $register_count)}]
set late_leaves [dict create]
foreach entry $arrivals {
    lassign $entry arrival pin_name
    if {[string match */CLK $pin_name] && $arrival - $register_mean > $late_limit} {
        set leaf [[[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]] getNet] getName]
        if {![dict exists $late_leaves $leaf] || [dict get $late_leaves $leaf] < $arrival - $register_mean} {
            dict set late_leaves $leaf [expr {$arrival - $register_mean}]
        }
    }
}
puts [format "clock_tree_report: mean register arrival %.1f ps; %d leaf nets with a register more than %.0f ps after it" \
    $register_mean [dict size $late_leaves] $late_limit]
dict for {leaf lateness} $late_leaves {
    puts [format "clock_tree_report: late leaf %s, latest register %.1f ps after the mean" $leaf $lateness]
}
puts [format "clock_tree_report: insertion delay %.1f ps, limit %.1f ps" $latest $insertion_limit]
puts [format "clock_tree_report: skew %.1f ps, limit %.1f ps" $skew $skew_limit]
if {$latest > $insertion_limit || $skew > $skew_limit} {
    puts "clock_tree_report: FAIL"
    exit 1
}
puts "clock_tree_report: PASS"
