# Metal-only ECO on the routed database
#
# Run as openroad -exit -no_init flow/metal_eco.tcl with FLOW_VARS (the target variant's vars.tcl), DATABASE (a routed
# final .odb with its .sdc beside it) and PATCH (the patch file). Writes 6_1_fill.odb and 6_1_fill.sdc into the
# variant's results, for the flow's final report and GDS steps, and the stage's record into METAL_RECORD (default
# metal_eco.txt in the variant's reports).
#
# The patch names the new gates by function and the connections that change, in the project's terms:
#   gate LABEL KIND PIN=NET ...   a new gate of a spare kind (flow/spares.tcl: inv nand2 nor2 ao21 ao22 oa21 xnor2
#                                 sdfh tiehi tielo), with every input pin and its output; NET is a net of the database,
#                                 new:NAME for a net that the patch adds, tie0 (the spare's own tie-low net) or tie1
#                                 (the output of the TIEHI spare of the same cluster)
#   connect INST/PIN NET          an existing pin moved to another net (a net of the database or new:NAME)
# Each gate takes the nearest free spare of its kind to the centre of the pins that its nets already have: free means
# that every input is still on the cluster's tie-low net and the output is open. Only connections change: the stage
# stops if any instance is added, removed, moved, flipped or given another master.
#
# Routing: the wires of every net whose pins changed are destroyed, the nets are routed globally from the stored
# guides (global_route -start_incremental / -end_incremental) and then in detail at the flow's settings. When the
# router stops with DRT-1231 or leaves markers, the stage falls back once to routing every signal net again from its
# guides, keeping the clock and don't-touch nets' wires, and the record says so. METAL_REROUTE=all takes the fallback
# from the start.
#
# METAL_DRY_RUN=1 stops after the mapping, before routing, and writes only the record.
#
# Timing: the result is extracted and both modes (sign-off's func and shift constraints) are timed at SS, TT and FF,
# one corner a session, the sessions side by side.

source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/spares.tcl
set database $::env(DATABASE)
set patch_file $::env(PATCH)
set sdc "[file rootname $database].sdc"
set start [clock seconds]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR) $::env(OBJECTS_DIR)
set record_file [expr {[info exists ::env(METAL_RECORD)] ? $::env(METAL_RECORD) : "$::env(REPORTS_DIR)/metal_eco.txt"}]
set record {}

proc progress {text} {
    puts [format "metal_eco: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}
proc note {text} {
    lappend ::record $text
    puts "metal_eco: $text"
}

read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
note "input $database"
note "patch $patch_file"

# Every instance's master, place, orientation and status, to hold the cells to the input
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set cells_before [cell_state]

# Spare kinds, their masters and output pins
foreach {kind master count} $::spare_mix {
    set spare_master($kind) $master
}

# Read the patch
set gates {}
set moves {}
set file [open $patch_file]
set line_number 0
foreach line [split [read $file] \n] {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            lassign $words - label kind
            if {![info exists spare_master($kind)]} {
                utl::error FLW 1010 "patch line $line_number: $kind is no spare kind"
            }
            set pins [dict create]
            foreach assignment [lrange $words 3 end] {
                if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $assignment -> pin net]} {
                    utl::error FLW 1011 "patch line $line_number: $assignment is not PIN=NET"
                }
                dict set pins $pin $net
            }
            set master [$db findMaster $spare_master($kind)]
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT" && ![dict exists $pins $name] && $kind ne "sdfh"} {
                    utl::error FLW 1012 "patch line $line_number: gate $label gives no net to input $name"
                }
            }
            dict for {pin net} $pins {
                if {[$master findMTerm $pin] == "NULL"} {
                    utl::error FLW 1013 "patch line $line_number: $spare_master($kind) has no pin $pin"
                }
            }
            lappend gates [list $label $kind $pins]
        }
        connect {
            lassign $words - pin_name net
            if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin] || [$block findInst $inst_name] == "NULL"} {
                utl::error FLW 1014 "patch line $line_number: no instance for $pin_name"
            }
            if {[[$block findInst $inst_name] findITerm $pin] == "NULL"} {
                utl::error FLW 1015 "patch line $line_number: $inst_name has no pin $pin"
            }
            lappend moves [list $inst_name $pin $net]
        }
        default {
            utl::error FLW 1016 "patch line $line_number: [lindex $words 0] is neither gate nor connect"
        }
    }
}
close $file
if {[llength $gates] + [llength $moves] == 0} {
    utl::error FLW 1017 "the patch $patch_file holds no change"
}
note "[llength $gates] new gates and [llength $moves] moved pins in the patch"

# Return the net of a patch net token, creating a new one; tie tokens are resolved per spare
proc patch_net {token} {
    set block [ord::get_db_block]
    if {[regexp {^new:(\S+)$} $token -> name]} {
        set net [$block findNet metal_eco_$name]
        if {$net == "NULL"} {
            set net [odb::dbNet_create $block metal_eco_$name]
        }
        return $net
    }
    set net [$block findNet $token]
    if {$net == "NULL"} {
        utl::error FLW 1018 "the patch names net $token, which the database does not hold"
    }
    return $net
}

# Centre of the pins that a list of existing nets has, in database units, or {} for none
proc pins_centre {nets} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
            set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
            set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

# Test whether a spare is free: inputs on its cluster's tie-low net, output open
proc spare_free {inst} {
    if {[info exists ::used([$inst getName])]} {
        return 0
    }
    regexp {^(.*_c[0-9]+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[spare_kind [$inst getName]] eq "sdfh"} {
            if {$pin eq "D" && ($net == "NULL" || [$net getName] ne "${cluster}_tielo_net")} {
                return 0
            }
            continue
        }
        if {[$iterm isInputSignal] && ($net == "NULL" || [$net getName] ne "${cluster}_tielo_net")} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net != "NULL"} {
            return 0
        }
    }
    return 1
}

# Moved pins first, so that new nets have pins for the gates' centres
set changed_nets [dict create]
proc touch {net} {
    if {$net != "NULL"} {
        dict set ::changed_nets [$net getName] 1
    }
}
# The spares and their tie-low nets are don't-touch: the marks are lifted around each change and set again
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set marks {}
    foreach changed [list $old $net] {
        if {$changed != "NULL"} {
            lappend marks $changed [$changed isDoNotTouch]
            $changed setDoNotTouch 0
        }
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach {changed mark} $marks {
        $changed setDoNotTouch $mark
    }
    $inst setDoNotTouch $kept
}

# Load the stored global routes: the changed nets are routed globally at -end_incremental
if {![grt::have_routes]} {
    utl::error FLW 1019 "$database holds no global routing guides"
}
# The flow's capacity adjustment (flow/pre_global_route.tcl)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

foreach move $moves {
    lassign $move inst_name pin token
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    reconnect $iterm [patch_net $token]
    note "moved $inst_name/$pin from [expr {$old == "NULL" ? "no net" : [$old getName]}] to [[$iterm getNet] getName]"
}

# Map each gate onto the nearest free spare of its kind
set spares_by_kind [dict create]
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        dict lappend spares_by_kind [spare_kind [$inst getName]] $inst
    }
}
set used_list {}
foreach gate $gates {
    lassign $gate label kind pins
    set nets {}
    dict for {pin token} $pins {
        if {$token ni {tie0 tie1}} {
            lappend nets [patch_net $token]
        }
    }
    set centre [pins_centre $nets]
    if {$centre eq {}} {
        utl::error FLW 1020 "gate $label has no net with pins to place it by"
    }
    lassign $centre cx cy
    set best NULL
    set best_distance -1
    foreach inst [expr {[dict exists $spares_by_kind $kind] ? [dict get $spares_by_kind $kind] : {}}] {
        if {![spare_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best == "NULL"} {
        utl::error FLW 1021 "no free $kind spare for gate $label"
    }
    set ::used([$best getName]) $label
    regexp {^(.*_c[0-9]+)_} [$best getName] -> cluster
    dict for {pin token} $pins {
        set iterm [$best findITerm $pin]
        if {$token eq "tie0"} {
            set net [$block findNet ${cluster}_tielo_net]
        } elseif {$token eq "tie1"} {
            set tie [$block findInst ${cluster}_tiehi_0]
            if {$tie == "NULL"} {
                utl::error FLW 1022 "cluster $cluster has no TIEHI spare for gate $label"
            }
            set net [[$tie findITerm H] getNet]
            if {$net == "NULL"} {
                set net [odb::dbNet_create $block ${cluster}_tiehi_net]
                reconnect [$tie findITerm H] $net
                set ::used([$tie getName]) "$label tie1"
                lappend used_list [list [$tie getName] tiehi "$label tie1" 0]
            }
        } else {
            set net [patch_net $token]
        }
        if {[$iterm getNet] != $net} {
            reconnect $iterm $net
        }
    }
    lappend used_list [list [$best getName] $kind $label [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
foreach entry $used_list {
    lassign $entry name kind label distance
    set box [[$block findInst $name] getBBox]
    note [format "spare %s (%s) for %s at (%.2f, %.2f) um, %.1f um from its nets' pins" $name $kind $label \
        [microns [$box xMin]] [microns [$box yMin]] $distance]
}

# Only connections changed
set cells_after [cell_state]
if {[dict size $cells_after] != [dict size $cells_before]} {
    utl::error FLW 1023 "the patch changed the number of instances"
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        utl::error FLW 1024 "instance $name was added, removed, moved or resized"
    }
}
note "[dict size $cells_before] instances unchanged in master, place, orientation and status"

# METAL_DRY_RUN=1 stops here, after the mapping and the check of the cells, with nothing written but the record
if {[info exists ::env(METAL_DRY_RUN)] && $::env(METAL_DRY_RUN)} {
    note "dry run: stopped before routing; nothing written"
    set file [open $record_file w]
    puts $file "# Generated by flow/metal_eco.tcl (dry run)"
    puts $file [join $record \n]
    close $file
    exit 0
}

# Destroy the changed nets' wires, or every signal net's but the clock and don't-touch nets'
set reroute [expr {[info exists ::env(METAL_REROUTE)] ? $::env(METAL_REROUTE) : "changed"}]
proc free_wires {reroute} {
    set freed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set changed [dict exists $::changed_nets [$net getName]]
        if {!$changed && ($reroute eq "changed" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch])} {
            continue
        }
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend freed [$net getName]
    }
    return $freed
}
set freed [free_wires $reroute]
note "changed nets: [dict size $changed_nets] ([join [lsort [dict keys $changed_nets]] {, }])"
note "routing $reroute: the wires of [llength $freed] nets destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
progress "routed globally"

# Route in detail with the flow's settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt $route_args]
proc markers {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    return [expr {$category == "NULL" ? 0 : [$category getMarkerCount]}]
}
set routed [catch {tee -file $::env(OBJECTS_DIR)/metal_eco_route.log [concat detailed_route $route_args]} message]
if {$routed != 0 && ![string match "*DRT-1231*" $message]} {
    error $message
}
if {$routed != 0 || [markers] > 0} {
    if {$reroute eq "all"} {
        write_db $::env(OBJECTS_DIR)/metal_eco_failed.odb
        utl::error FLW 1025 "detailed routing of every signal net failed: [expr {$routed ? $message : "[markers] markers"}]"
    }
    note "fallback: the route of the changed nets [expr {$routed ? "stopped ($message)" : "left [markers] markers"}];\
        every signal net is routed again from its guides"
    global_route -start_incremental
    set freed [free_wires all]
    note "routing all: the wires of [llength $freed] nets destroyed"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco_all.rpt
    tee -file $::env(OBJECTS_DIR)/metal_eco_route_all.log [concat detailed_route $route_args]
    set reroute all
}
set marker_count [markers]
note "router markers after detailed routing: $marker_count"
if {$marker_count > 0} {
    write_db $::env(OBJECTS_DIR)/metal_eco_failed.odb
    utl::error FLW 1026 "detailed routing ended with $marker_count markers, see $::env(REPORTS_DIR)/metal_eco_drc.rpt"
}
set antennas [check_antennas]
note "nets over the antenna rules: $antennas"
global_connect

# Still only connections changed, after the router
set cells_after [cell_state]
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        utl::error FLW 1027 "instance $name changed during routing"
    }
}

# Write the result
set output "$::env(RESULTS_DIR)/6_1_fill.odb"
write_db $output
file copy -force $sdc "[file rootname $output].sdc"
progress "wrote $output"

# Extract, then time both modes at SS, TT and FF, one corner a session
set spef $::env(OBJECTS_DIR)/metal_eco.spef
proc session_script {name commands} {
    set script $::env(OBJECTS_DIR)/$name.tcl
    set file [open $script w]
    puts $file [join $commands \n]
    close $file
    return $script
}
set script [session_script metal_eco_extract [list [list read_db $output] \
    "define_process_corner -ext_model_index 0 X" [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]]]
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >& $::env(OBJECTS_DIR)/metal_eco_extract.log
if {![file isfile $spef]} {
    utl::error FLW 1028 "no parasitics extracted from $output"
}
progress "extracted $spef"
set libraries [dict create \
    SS [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    FF [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
set modes [dict create func $::env(PROJECT_DIR)/constraints/func.sdc shift $::env(PROJECT_DIR)/constraints/shift.sdc]
set running {}
set threads [expr {max(1, [ord::thread_count] / 6)}]
foreach corner {SS TT FF} {
    dict for {mode mode_sdc} $modes {
        set commands {}
        foreach library [dict get $libraries $corner] {
            lappend commands [list read_liberty $library]
        }
        lappend commands [list read_db $output] {set ::clock_tree_built 1} [list source $mode_sdc] [list read_spef $spef]
        lappend commands {set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]}
        lappend commands {set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]}
        lappend commands {set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]}
        lappend commands {set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]}
        lappend commands [format {puts [format "TIMING %s %s setup WNS %%.1f ps TNS %%.1f ps, hold WNS %%.1f ps TNS %%.1f ps" \
            $setup $setup_total $hold $hold_total]} $corner $mode]
        set name metal_eco_timing_${corner}_$mode
        set script [session_script $name $commands]
        lappend running $name [open |[list openroad -no_init -no_splash -threads $threads -exit $script \
            >& $::env(OBJECTS_DIR)/$name.log] r]
    }
}
foreach {name channel} $running {
    catch {close $channel}
    set file [open $::env(OBJECTS_DIR)/$name.log]
    set line [lsearch -inline -regexp [split [read $file] \n] {^TIMING }]
    close $file
    if {$line eq ""} {
        utl::error FLW 1029 "no timing from $name, see $::env(OBJECTS_DIR)/$name.log"
    }
    note [string range $line 7 end]
}
note "stage time [expr {[clock seconds] - $start}] s"
set file [open $record_file w]
puts $file "# Generated by flow/metal_eco.tcl"
puts $file [join $record \n]
close $file
progress "wrote $record_file"
