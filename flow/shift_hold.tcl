# Shift-mode hold repair

# Run as openroad -exit -no_init flow/shift_hold.tcl with FLOW_VARS and DATABASE, a database with the trees
# built and the scan clock branches balanced. Rewrites DATABASE in place.
#
# The tree stage repairs hold with the functional constraints only. In shift mode the ports are timed against
# the mean scan_clk arrival with a zero minimum delay, and the raw resets and the AHB and DFE inputs then miss
# hold at the late leaves. These paths are repaired here with the shift constraints at both corners.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
estimate_parasitics -placement

# Judge hold in shift mode before repair
puts "shift_hold: before repair"
report_worst_slack -min
report_tns -min

# Repair hold without giving up the shift setup margin
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift_hold: after repair"
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_checks -path_delay min -format end -group_path_count 5
write_db $::env(DATABASE)
