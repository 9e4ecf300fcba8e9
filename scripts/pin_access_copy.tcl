# Copy a globally routed database with its pin access points computed again

# Run as openroad -exit -no_init scripts/pin_access_copy.tcl with FLOW_VARS, DATABASE and OUTPUT. Sessions that time
# the stored global routes of OUTPUT then find every pin (flow/grt_parasitics.tcl) without computing access again.

source $::env(FLOW_VARS)
read_db $::env(DATABASE)
pin_access
puts "pin_access_copy: [llength [[ord::get_db_block] getAccessPoints]] access points, written to $::env(OUTPUT)"
write_db $::env(OUTPUT)
