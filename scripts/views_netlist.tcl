# Read the netlist, parasitics and constraints back

source $::env(FLOW_VARS)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# Report a failure and stop
proc fail {message} {
    puts "views_netlist: $message"
    puts "views_netlist: FAIL"
    exit 1
}

# Load the slow corner, the netlist and its parasitics
puts "views_netlist: $mode mode at SS, reading $views/$design.v"
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[catch {
    read_verilog $views/$design.v
    link_design $design
} message]} {
    fail "cannot link the netlist: $message"
}
puts "views_netlist: [llength [get_cells -hierarchical *]] instances, [llength [get_nets -hierarchical *]] nets,\
    [llength [get_ports *]] ports"
puts "views_netlist: reading $views/${design}_ss.spef"
if {[catch {read_spef $views/${design}_ss.spef} message]} {
    fail "cannot read the parasitics: $message"
}

# Read the constraints without any of the project's own helpers
puts "views_netlist: reading $views/${design}_$mode.sdc"
if {[catch {read_sdc $views/${design}_$mode.sdc} message]} {
    fail "cannot read the $mode constraints: $message"
}

# Accept a driver without parasitics only where its net has no load, as on the tree's dummy loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $report -> unannotated names partial]} {
    fail "cannot read the annotation report: $report"
}
set loaded {}
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin == "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "views_netlist: $unannotated drivers without parasitics, [llength $loaded] of them with a load;\
    $partial partly annotated"
if {[llength $loaded] > 0 || $partial > 0} {
    fail "parasitics missing on loaded nets: [join [lrange $loaded 0 9] {, }]"
}

# Time the mode
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "views_netlist: $mode at SS from the netlist and SPEF: worst setup slack $setup ps, worst hold slack $hold ps"
puts "views_netlist: PASS"
