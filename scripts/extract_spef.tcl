# Extract a routed database's parasitics

# Run as openroad -exit -no_init scripts/extract_spef.tcl with FLOW_VARS, DATABASE and SPEF (the file to write),
# with the platform's extraction rules, as sign-off's views and the ECO stage extract.

source $::env(FLOW_VARS)
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "extract_spef: $::env(DATABASE) into $::env(SPEF)"
