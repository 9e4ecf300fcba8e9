# Timing ECO on the routed database

# Run as openroad -exit -no_init flow/eco.tcl with FLOW_VARS (the eco variant's vars.tcl) and DATABASE (a routed,
# filled .odb beside its .sdc). SLOW_SPEF and FAST_SPEF may name the input's parasitics, and ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps) replace the flow's margins. ECO_DAC_BUFFER names the master that every DAC lane's output
# buffer takes (default BUFx2_ASAP7_75t_L, empty to leave the lanes). Writes 6_1_fill.odb and 6_1_fill.sdc into
# the variant's results. ECO_MODE names the constraints that it repairs with: func (default), the flow's own, or
# shift, the sign-off shift mode. Timing is judged in both, with the tree built.

source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
set database $::env(DATABASE)
set sdc "[file rootname $database].sdc"
set corners $::env(CORNERS)
set start [clock seconds]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR) $::env(OBJECTS_DIR)

# Take the flow's margins unless the ECO names its own
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set mode_sdcs [dict create func $::env(PROJECT_DIR)/flow/flow.sdc shift $::env(PROJECT_DIR)/constraints/shift.sdc]
set repair_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {![dict exists $mode_sdcs $repair_mode]} {
    utl::error FLW 968 "ECO_MODE $repair_mode is neither func nor shift"
}
puts "eco: $database, repair in $repair_mode mode, setup margin $setup_margin ps, hold margin $hold_margin ps"

# Print the elapsed time with a progress line
proc progress {text} {
    puts [format "eco: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Run commands in an openroad session of its own, from a script kept with the variant's objects
proc run_session {name commands} {
    set script $::env(OBJECTS_DIR)/$name.tcl
    set file [open $script w]
    puts $file [join $commands \n]
    close $file
    return [exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script 2>@ stderr]
}

# Extract a database's parasitics into a SPEF file
# Extraction re-encodes the wires that it reads and drops their patches, so it never runs on the wires that this
# session routes and writes.
proc extract_spef {name database spef} {
    set before [clock seconds]
    set commands [list [list read_db $database]]
    lappend commands "define_process_corner -ext_model_index 0 X"
    lappend commands [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    lappend commands [list write_spef $spef]
    puts [run_session $name $commands]
    if {![file isfile $spef] || [file mtime $spef] < $before} {
        utl::error FLW 967 "no parasitics extracted from $database"
    }
    progress "extracted [file tail $database] into $spef"
}

# Report a database's worst setup and hold slack, one corner loaded in each session
# With several corners loaded, a generated clock's latency mixes them, so each corner is judged alone.
proc judge {stage database spefs} {
    dict for {mode mode_sdc} $::mode_sdcs {
        foreach corner $::corners {
            set commands {}
            foreach library $::env([string toupper $corner]_LIB_FILES) {
                lappend commands [list read_liberty $library]
            }
            lappend commands [list read_db $database]
            lappend commands {set ::clock_tree_built 1}
            lappend commands [list source $mode_sdc]
            lappend commands [list read_spef [dict get $spefs $corner]]
            lappend commands [list set label [format "eco: %-6s %-4s %-5s" $stage $corner $mode]]
            lappend commands {set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]}
            lappend commands {set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]}
            lappend commands {set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]}
            lappend commands {set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]}
            lappend commands {puts [format "%s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
                $label $setup $setup_total $hold $hold_total]}
            set result [run_session "eco_judge_${stage}_${corner}_$mode" $commands]
            set line [lsearch -inline -regexp [split $result \n] "^eco: $stage +$corner +$mode "]
            if {$line == ""} {
                puts $result
                utl::error FLW 961 "no $stage timing at the $corner corner in $mode mode"
            }
            puts $line
            lappend ::judgement $line
        }
    }
}

# Find the input's parasitics, or extract them
# The kit has one set of extraction rules, so one extracted file serves every corner.
set extracted $::env(OBJECTS_DIR)/eco_input.spef
set spefs [dict create]
foreach corner $corners {
    set name "[string toupper $corner]_SPEF"
    dict set spefs $corner [expr {[info exists ::env($name)] ? $::env($name) : $extracted}]
    puts "eco: $corner parasitics from [dict get $spefs $corner]"
}
if {$extracted in [dict values $spefs]} {
    extract_spef eco_extract_input $database $extracted
}

# Judge the input
set judgement {}
judge before $database $spefs
progress "judged the input"

# Load every corner for repair
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $database
set ::clock_tree_built 1
source [dict get $mode_sdcs $repair_mode]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
progress "loaded $database"

# Return a net's pins as a sorted list of names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Return a wire's encoding, or an empty list for a net without one
proc wire_code {net} {
    set wire [$net getWire]
    set code {}
    if {$wire != "NULL"} {
        for {set i 0} {$i < [$wire count]} {incr i} {
            lappend code [$wire getOpcode $i] [$wire getData $i]
        }
    }
    return $code
}

# Free the filler sites
remove_fillers

# Record the cells, the nets and what must not be touched
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [net_pins $net]
    }
}
set kept_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_cells [$inst getName]
    }
}
set kept_nets [dict create]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        dict set kept_nets [$net getName] [wire_code $net]
    }
}
progress "[dict size $cells] cells, [dict size $nets] signal nets, [llength $kept_cells] cells and\
    [dict size $kept_nets] nets marked don't-touch"

# Give every DAC lane the same output buffer
# Placement repair resized 23 of the 29 lanes' output buffers to BUFx6f and left six at BUFx2, which put the two
# groups about 17 ps apart at SS, wider than the window leaves for one forwarding path. The lanes are don't-touch
# for every other step, so the record of kept cells follows the swap.
set dac_buffer [expr {[info exists ::env(ECO_DAC_BUFFER)] ? $::env(ECO_DAC_BUFFER) : "BUFx2_ASAP7_75t_L"}]
if {$dac_buffer != ""} {
    set master [[ord::get_db] findMaster $dac_buffer]
    if {$master == "NULL"} {
        utl::error FLW 968 "no master $dac_buffer"
    }
    set swapped 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^dac_(data|valid)} [$bterm getName]]} {
            continue
        }
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            utl::error FLW 969 "no output buffer drives [$bterm getName]"
        }
        if {[[$driver getMaster] getName] == $dac_buffer} {
            continue
        }
        puts "eco: [$bterm getName] output buffer [$driver getName] [[$driver getMaster] getName] to $dac_buffer"
        $driver setDoNotTouch 0
        $driver swapMaster $master
        $driver setDoNotTouch 1
        set kept_cells [lsearch -all -inline -not -exact $kept_cells [$driver getName]]
        incr swapped
    }
    progress "$swapped DAC lane output buffers set to $dac_buffer"
}

# Load the global routes from the guides in the database
# The repair estimates each net that it changes from its global route. Without the stored routes, a changed net
# whose wire meets a pin on M2 (FAx1, SDFH) stops it with RSZ-0074, and grt::have_routes loads them.
if {![grt::have_routes]} {
    utl::error FLW 966 "$database holds no global routing guides"
}

# Repair setup, then hold without breaking the setup margin
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
progress "repaired setup"
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
progress "repaired hold"

# Legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
            && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "legalized around [llength $locked] locked cells"

# List the added, resized, moved and removed cells
set changed_cells [dict create]
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
        puts "eco: added   $name [lindex $now 0]"
        dict set changed_cells $name added
    } elseif {[lindex [dict get $cells $name] 0] != [lindex $now 0]} {
        puts "eco: resized $name [lindex [dict get $cells $name] 0] to [lindex $now 0]"
        dict set changed_cells $name resized
    } elseif {[dict get $cells $name] != $now} {
        puts "eco: moved   $name"
        dict set changed_cells $name moved
    }
}
dict for {name entry} $cells {
    if {[$block findInst $name] == "NULL"} {
        puts "eco: removed $name [lindex $entry 0]"
        dict incr counts removed
    }
}

# Destroy the wires of every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] != [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco: rerouting [llength $rerouted] nets: $rerouted"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
progress "routed the changed nets globally"

# Route in detail with the flow's settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt $route_args]
detailed_route {*}$route_args
progress "routed in detail"

# Repair antennas and route again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
progress "[check_antennas] nets over the antenna rules after $antenna_rounds repair rounds"

# Stop on routing markers
set markers [[$block findMarkerCategory DRC] getMarkerCount]
if {$markers > 0} {
    write_db $::env(OBJECTS_DIR)/eco_failed.odb
    utl::error FLW 962 "detailed routing ended with $markers DRC markers, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Hold the don't-touch cells and nets to the input
foreach name $kept_cells {
    set inst [$block findInst $name]
    if {$inst == "NULL" || [dict get $cells $name] !=
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        utl::error FLW 963 "don't-touch cell $name was changed"
    }
}
set rewired {}
dict for {name code} $kept_nets {
    set net [$block findNet $name]
    if {$net == "NULL" || [net_pins $net] != [dict get $nets $name]} {
        utl::error FLW 964 "don't-touch net $name was changed"
    }
    if {[wire_code $net] != $code} {
        lappend rewired $name
    }
}
puts "eco: [llength $kept_cells] don't-touch cells unchanged, [llength $rewired] of [dict size $kept_nets]\
    don't-touch nets with new wiring: $rewired"

# Write the result
set output $::env(RESULTS_DIR)/6_1_fill.odb
set before [clock seconds]
write_db $output
if {![file isfile $output] || [file mtime $output] < $before} {
    utl::error FLW 965 "could not write $output"
}
file copy -force $sdc $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $output"

# Judge the result
set extracted $::env(OBJECTS_DIR)/eco_output.spef
extract_spef eco_extract_output $output $extracted
foreach corner $corners {
    dict set spefs $corner $extracted
}
judge after $output $spefs

# Summarize
foreach change [dict values $changed_cells] {
    dict incr counts $change
}
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved,\
    [dict get $counts removed] removed, [llength $rerouted] nets rerouted"
foreach line $judgement {
    puts $line
}
progress "done"
