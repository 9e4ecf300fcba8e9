# Scan flops timed in shift mode

# Run as openroad -exit -no_init scripts/shift_endpoints.tcl with FLOW_VARS, DATABASE (a database with the trees
# built) and TIMING_CORNER (slow or fast). SDC names other shift-mode constraints than constraints/shift.sdc, SPEF
# extracted parasitics; without it the placement estimate is used. WORST_COUNT (20) hold endpoints are listed.
# Fails unless every scan flop gets a rising scan_clk edge at its clock pin and a timed hold check at its scan input.

source $::env(FLOW_VARS)
set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
    puts "shift_endpoints: FAIL, TIMING_CORNER is $corner, not slow or fast"
    exit 1
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(PROJECT_DIR)/constraints/shift.sdc"}]
set worst_count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]

# Load one corner
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
puts "shift_endpoints: $corner corner, reading $::env(DATABASE)"
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
puts "shift_endpoints: constraints from $sdc"
read_sdc $sdc
if {[info exists ::env(SPEF)]} {
    puts "shift_endpoints: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    puts "shift_endpoints: placement estimate of the parasitics"
    estimate_parasitics -placement
}

# Return whether a property value is a finite time
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Find the scan flops
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
    }
}
set flop_count [llength $scan_flops]
puts "shift_endpoints: scan_flops $flop_count"
if {$flop_count == 0} {
    puts "shift_endpoints: FAIL, no SDFH instance in the database"
    exit 1
}

# Count the scan flops with a rising scan_clk edge at CLK through the propagated tree
set scan_clock [get_clocks -quiet scan_clk]
if {$scan_clock == "" || ![get_property $scan_clock is_propagated]} {
    puts "shift_endpoints: FAIL, the constraints give no propagated scan_clk"
    exit 1
}
set unclocked {}
foreach name $scan_flops {
    set pin [get_pins -quiet $name/CLK]
    if {$pin == ""} {
        lappend unclocked $name/CLK
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"scan_clk" ni $clocks || ![finite [get_property $pin arrival_max_rise]]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "shift_endpoints: clocked_scan_flops [expr {$flop_count - [llength $unclocked]}] of $flop_count"

# Collect every endpoint with a hold check and its worst path
set hold_paths [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![finite $slack]} {
        continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $hold_paths $endpoint] || $slack < [lindex [dict get $hold_paths $endpoint] 0]} {
        dict set hold_paths $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
}

# Count the hold endpoints at the scan flops' data and scan inputs
# Each pin is looked up by its timer name, which writes a bracket in a hierarchy level without an escape.
set data_count 0
set scan_input_count 0
set untimed {}
foreach name $scan_flops {
    set pin [get_pins -quiet $name/D]
    if {$pin != "" && [dict exists $hold_paths [get_full_name $pin]]} {
        incr data_count
    }
    set pin [get_pins -quiet $name/SI]
    if {$pin != "" && [dict exists $hold_paths [get_full_name $pin]]} {
        incr scan_input_count
    } else {
        lappend untimed [expr {$pin == "" ? "$name/SI" : [get_full_name $pin]}]
    }
}
puts "shift_endpoints: hold_endpoints D $data_count SI $scan_input_count all [dict size $hold_paths]"

# Report the worst slack and the worst hold endpoints
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts [format "shift_endpoints: worst_slack setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
set ranked [lsort -real -index 1 [lmap {endpoint entry} $hold_paths {list $endpoint {*}$entry}]]
foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign $entry endpoint slack startpoint
    puts [format "shift_endpoints: hold_endpoint %s %.2f %s" $endpoint $slack $startpoint]
}

# Judge
foreach pin [lrange $unclocked 0 4] {
    puts "shift_endpoints: no rising scan_clk edge at $pin"
}
foreach pin [lrange $untimed 0 4] {
    puts "shift_endpoints: no hold check at $pin"
}
if {[llength $unclocked] > 0 || [llength $untimed] > 0} {
    puts "shift_endpoints: FAIL, [llength $unclocked] of $flop_count scan flops without a rising scan_clk edge,\
        [llength $untimed] without a timed scan input"
    exit 1
}
puts "shift_endpoints: PASS"
