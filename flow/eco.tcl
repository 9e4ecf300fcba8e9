# Timing ECO on the routed database

# Run as openroad -exit -no_init flow/eco.tcl with FLOW_VARS (the eco variant's vars.tcl) and DATABASE (a routed,
# filled .odb beside its .sdc). SLOW_SPEF and FAST_SPEF may name the input's parasitics, and ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps) replace the flow's margins. ECO_DAC_BUFFER names the master that every DAC lane's output
# buffer takes (default BUFx2_ASAP7_75t_L, empty to leave the lanes). Writes 6_1_fill.odb and 6_1_fill.sdc into
# the variant's results, or the database that ECO_OUTPUT names with its .sdc beside it. ECO_MODE names the constraints that it repairs with: func (default), the flow's own, or
# shift, the sign-off shift mode. Timing is judged in both, with the tree built.
#
# Before the repair, three targeted steps run, each on the input's parasitics (ECO_TARGETED=0 skips them):
# - Late clock leaves: each core_clk leaf buffer whose latest register arrives more than ECO_CLOCK_LATE_PS (60) after
#   the mean register arrival is driven from one level up, by a new buffer beside it that copies its parent.
# - Slew: the far loads of each net with a load pin over ECO_SLEW_PCT (95) percent of ECO_MAX_SLEW_PS (320) get a
#   buffer of their own at their centre.
# - Shift-mode hold: every flop input with less than ECO_SHIFT_HOLD_SELECT_PS (3) of hold in shift mode, at either
#   corner, gets a chain of delay buffers ahead of it, long enough for ECO_SHIFT_HOLD_MARGIN_PS (12) at both. Shift mode is timed in sessions of its own with
#   the shift constraints, which time the registers behind the clock gates too. The func repair leaves scan inputs
#   (SI) to this step, since they capture only in shift mode.
# ECO_REPAIR lists the repair_timing passes (default "setup hold"). ECO_REROUTE is "near" (default: destroy the
# wires of the nets whose pins changed or moved, and of the signal nets whose low-layer wires cross the changed cells,
# then route them in detail around the kept wiring; nets near the markers that a pass leaves are freed and routed
# again, up to ECO_ROUTE_RETRIES times), "changed" (the nets whose pins changed or moved alone) or "all" (every signal
# net's wires except unchanged clock and don't-touch nets, routed again in detail from the stored guides).
# ECO_ACCESS_PINS names a file of pins without an access point: the round frees the wires around each listed pin's
# cell, and appends to the file and ends with status 3 when the router stops with DRT-1231 (scripts/eco_round.sh
# then starts it again).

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

# Run openroad sessions side by side, each from a script and into a log kept with the variant's objects, sharing the
# round's threads, and return a dict of their logs by name
# sessions is a list of name and commands pairs.
proc run_sessions {sessions} {
    set threads [expr {max(1, [ord::thread_count] / ([llength $sessions] / 2))}]
    set running {}
    foreach {name commands} $sessions {
        set script $::env(OBJECTS_DIR)/$name.tcl
        set file [open $script w]
        puts $file [join $commands \n]
        close $file
        set log $::env(OBJECTS_DIR)/$name.log
        lappend running $name [open |[list openroad -no_init -no_splash -threads $threads -exit $script >& $log] w]
    }
    set outputs [dict create]
    set failed {}
    foreach {name channel} $running {
        if {[catch {close $channel} message]} {
            lappend failed $name
        }
        set file [open $::env(OBJECTS_DIR)/$name.log]
        dict set outputs $name [read $file]
        close $file
    }
    foreach name $failed {
        puts [dict get $outputs $name]
    }
    if {[llength $failed] > 0} {
        utl::error FLW 976 "openroad sessions [join $failed {, }] failed"
    }
    return $outputs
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

# Report a database's worst setup and hold slack, one corner loaded in each session, the sessions side by side
# With several corners loaded, a generated clock's latency mixes them, so each corner is judged alone.
proc judge {stage database spefs} {
    set sessions {}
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
            lappend sessions "eco_judge_${stage}_${corner}_$mode" $commands
        }
    }
    set results [run_sessions $sessions]
    dict for {mode mode_sdc} $::mode_sdcs {
        foreach corner $::corners {
            set result [dict get $results "eco_judge_${stage}_${corner}_$mode"]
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

# Judge the input, unless ECO_JUDGE_INPUT is 0 (each judgement takes four sessions side by side)
set judgement {}
if {![info exists ::env(ECO_JUDGE_INPUT)] || $::env(ECO_JUDGE_INPUT)} {
    judge before $database $spefs
    progress "judged the input"
}

# Write the commands that measure each shift-mode hold miss at a corner, for a session of its own on the input
# The shift constraints time every scan flop, the registers behind the clock gates included, so they are read as
# written. Only flop data and scan inputs are kept.
proc shift_hold_commands {corner spef margin} {
    set free_sdc [dict get $::mode_sdcs shift]
    set commands {}
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        lappend commands [list read_liberty $library]
    }
    lappend commands [list read_db $::database]
    lappend commands {set ::clock_tree_built 1}
    lappend commands [list source $free_sdc]
    lappend commands [list read_spef $spef]
    lappend commands [list set margin $margin]
    lappend commands {
        set reference [get_pins u_hclk_mux_shift_delay_5/Y]
        set stage [expr {[get_property $reference arrival_min_rise] - [get_property [get_pins u_hclk_mux_shift_delay_5/A] arrival_min_rise]}]
        puts [format "eco_shift: stage %.2f" $stage]
        set lane_total 0.0
        set lane_pins [get_pins {u_adc/word*/CLK}]
        foreach lane $lane_pins {
            set lane_total [expr {$lane_total + [get_property $lane arrival_max_rise]}]
        }
        puts [format "eco_shift: lanes %.2f mean %.2f" [expr {$lane_total / [llength $lane_pins]}] [mean_clock_arrival scan_clk]]
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {![regexp {/(D|SI)$} [get_full_name $pin]]} {
                continue
            }
            puts [format "eco_shift: miss %s %.2f %s" [get_full_name $pin] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        }
    }
    return $commands
}

# Read one corner's shift-mode session: the delay stage, the ADC lanes' offset and the misses
proc shift_hold_misses {corner result margin} {
    set stage ""
    set misses [dict create]
    foreach line [split $result \n] {
        if {[regexp {^eco_shift: stage ([-0-9.]+)$} $line -> value]} {
            set stage $value
        } elseif {[regexp {^eco_shift: lanes ([-0-9.]+) mean ([-0-9.]+)$} $line -> lanes mean]} {
            dict set ::lane_offsets $corner [expr {$lanes - $mean}]
        } elseif {[regexp {^eco_shift: miss (\S+) ([-0-9.]+) (\S+)$} $line -> pin slack start]} {
            dict set misses $pin [list $slack $start]
        }
    }
    if {$stage == "" || $stage <= 0} {
        puts $result
        utl::error FLW 971 "no delay stage measured in shift mode at the $corner corner"
    }
    progress "shift mode at $corner: [dict size $misses] flop inputs under $margin ps of hold, delay stage $stage ps"
    return [list $stage $misses]
}

set targeted [expr {[info exists ::env(ECO_TARGETED)] ? $::env(ECO_TARGETED) : 1}]
set shift_margin [expr {[info exists ::env(ECO_SHIFT_HOLD_MARGIN_PS)] ? $::env(ECO_SHIFT_HOLD_MARGIN_PS) : 12.0}]
set shift_select [expr {[info exists ::env(ECO_SHIFT_HOLD_SELECT_PS)] ? $::env(ECO_SHIFT_HOLD_SELECT_PS) : 3.0}]
set shift_stage [dict create]
set shift_misses [dict create]
set lane_offsets [dict create]
# Misses are read this far above the selection, since taking stages off the ADC mux's shift delay chain (below)
# brings the ADC tree's launches earlier by that much on the crossings into the other trees
set shift_window [expr {[info exists ::env(ECO_ADC_WINDOW_PS)] ? $::env(ECO_ADC_WINDOW_PS) : 100.0}]
if {$targeted} {
    set sessions {}
    foreach corner $corners {
        lappend sessions eco_shift_hold_$corner \
            [shift_hold_commands $corner [dict get $spefs $corner] [expr {$shift_select + $shift_window}]]
    }
    set results [run_sessions $sessions]
    foreach corner $corners {
        lassign [shift_hold_misses $corner [dict get $results eco_shift_hold_$corner] \
            [expr {$shift_select + $shift_window}]] stage misses
        dict set shift_stage $corner $stage
        dict set shift_misses $corner $misses
    }
}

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
# The DAC lanes are matched to the forwarded dac_fclk and held don't-touch; with both corners loaded the forwarded
# clock's latency mixes them and the lanes show hold misses that one corner alone does not, so repair leaves them to
# the judgement of make converter-lanes and sign-off (as flow/pre_global_route.tcl does before detailed routing).
set_false_path -hold -to [get_ports {dac_data[*] dac_valid}]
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

# Changes from here on are routed globally at -end_incremental
global_route -start_incremental

# Targeted steps on the input's parasitics
# The steps are skipped with ECO_TARGETED=0.
set db [ord::get_db]
set eco_count 0
proc eco_name {kind} {
    incr ::eco_count
    return "eco_${kind}_$::eco_count"
}

# Return the timing pin of an iterm, and the timing pin of a full pin name
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc named_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Return the centre of a list of iterms' instances in microns
proc centre {iterms} {
    set xs 0.0
    set ys 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {$xs / [llength $iterms] / $dbu}] [expr {$ys / [llength $iterms] / $dbu}]]
}

if {$targeted} {
    # Late clock leaves: drive each from one level up
    # Only a leaf more than ECO_CLOCK_LATE_PS (60) late is moved: the port registers sit on leaves of their own near the
    # mean since the tree stage, and a moved leaf changes shift-mode paths that this round measured before the move.
    set late_limit [expr {[info exists ::env(ECO_CLOCK_LATE_PS)] ? $::env(ECO_CLOCK_LATE_PS) : 60.0}]
    set clock_pins [all_registers -clock core_clk -clock_pins]
    set total 0.0
    foreach pin $clock_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $clock_pins]}]
    set late [dict create]
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival - $mean <= $late_limit} {
            continue
        }
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
        set driver ""
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set parent_net [[$driver findITerm A] getNet]
        set parent ""
        foreach iterm [$parent_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent == "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
            continue
        }
        dict set late [$parent getName] [$driver getName] [format %.1f [expr {$arrival - $mean}]]
    }
    puts [format "eco: mean core_clk register arrival %.1f ps at the slow corner" $mean]
    dict for {parent_name leaves} $late {
        set parent [$block findInst $parent_name]
        set loads 0
        foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads <= [dict size $leaves]} {
            puts "eco: every leaf below $parent_name is late; left as it is"
            continue
        }
        set iterms {}
        dict for {leaf lateness} $leaves {
            lappend iterms [[$block findInst $leaf] findITerm A]
            puts "eco: leaf $leaf under $parent_name, latest register $lateness ps after the mean"
        }
        set name [eco_name clock]
        set copy [odb::dbInst_create $block [$parent getMaster] $name]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        lassign [centre $iterms] x y
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set rule [[[$parent findITerm Y] getNet] getNonDefaultRule]
        if {$rule != "NULL"} {
            $net setNonDefaultRule $rule
        }
        [$copy findITerm A] connect [[$parent findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        puts [format "eco: %s (%s) at %.1f %.1f drives %d leaves from %s" $name [[$parent getMaster] getName] $x $y \
            [llength $iterms] [[[$parent findITerm A] getNet] getName]]
    }
    global_connect
    progress "drove [dict size $late] groups of late clock leaves from one level up"

    # Slew: give the far loads of each over-limit net a buffer of their own
    set max_slew [expr {[info exists ::env(ECO_MAX_SLEW_PS)] ? $::env(ECO_MAX_SLEW_PS) : 320.0}]
    set slew_pct [expr {[info exists ::env(ECO_SLEW_PCT)] ? $::env(ECO_SLEW_PCT) : 95.0}]
    set slew_buffer [expr {[info exists ::env(ECO_SLEW_BUFFER)] ? $::env(ECO_SLEW_BUFFER) : "BUFx10_ASAP7_75t_SL"}]
    set over [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getITermCount] < 16} {
            continue
        }
        set worst 0.0
        set slews {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set slew [get_property [sta_pin $iterm] slew_max]
            lappend slews [list $iterm $slew]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst > $max_slew * $slew_pct / 100.0} {
            dict set over [$net getName] $slews
        }
    }
    dict for {net_name slews} $over {
        set far {}
        foreach entry $slews {
            if {[lindex $entry 1] > $max_slew * ($slew_pct - 10.0) / 100.0} {
                lappend far [lindex $entry 0]
            }
        }
        set name [eco_name slew]
        set pins [lmap iterm $far {sta_pin $iterm}]
        insert_buffer -buffer_cell $slew_buffer -net $net_name -load_pins $pins -location [centre $far] \
            -buffer_name $name -net_name ${name}_net
        puts "eco: $name ($slew_buffer) takes [llength $far] of the loads of $net_name"
    }
    progress "split [dict size $over] nets over $slew_pct% of the $max_slew ps slew limit"

    # ADC lane flops ahead of the mean scan_clk arrival in shift mode
    # The lanes are matched and don't-touch, so their shift-mode hold is met by clocking the lane flops ahead of the
    # mean: stages come off the end of the ADC mux's shift delay chain, which is on the mux's scan clock input alone,
    # enough for ECO_ADC_LANE_MARGIN_PS (15) at every corner. The step acts on the extracted layout, since the
    # global-route estimate put the lane flops 32 ps after the mean at SS where extraction put them 35 ps ahead.
    source $::env(FLOW_DIR)/setup.tcl
    set lane_margin [expr {[info exists ::env(ECO_ADC_LANE_MARGIN_PS)] ? $::env(ECO_ADC_LANE_MARGIN_PS) : 15.0}]
    set removed_stages 0
    dict for {corner offset} $lane_offsets {
        set need [expr {int(ceil(($offset + $lane_margin) / [dict get $shift_stage $corner]))}]
        puts [format "eco: ADC lane flops %.1f ps from the mean scan_clk arrival at the %s corner" $offset $corner]
        set removed_stages [expr {max($removed_stages, $need)}]
    }
    set adc_shift [dict create]
    set mux_pin ""
    foreach iterm [[$block findInst u_adc_clock_mux/u_and_or] getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [net_driver $net] != "NULL" &&
                [string match u_adc_clock_mux_shift_delay_* [[[net_driver $net] getInst] getName]]} {
            set mux_pin $iterm
        }
    }
    set taken 0
    while {$taken < $removed_stages && $mux_pin != ""} {
        set stage_inst [[net_driver [$mux_pin getNet]] getInst]
        set input_net [[$stage_inst findITerm A] getNet]
        set output_net [$mux_pin getNet]
        puts "eco: removing [$stage_inst getName] from the ADC mux's shift delay chain"
        $mux_pin disconnect
        odb::dbInst_destroy $stage_inst
        odb::dbNet_destroy $output_net
        $mux_pin connect $input_net
        incr taken
        if {[net_driver $input_net] == "NULL" ||
                ![string match u_adc_clock_mux_shift_delay_* [[[net_driver $input_net] getInst] getName]]} {
            set mux_pin ""
        }
    }
    foreach corner $corners {
        dict set adc_shift $corner [expr {$taken * [dict get $shift_stage $corner]}]
    }
    progress "took $taken stages off the ADC mux's shift delay chain"

    # Keep the shift-mode misses that fall under the selection once the ADC tree launches earlier
    set domains [dict create]
    proc pin_domain {name} {
        if {![string match */* $name]} {
            return port
        }
        set pin [sta::sta_to_db_pin [named_pin $name]]
        if {$pin == "NULL"} {
            return unknown
        }
        return [clock_domain [$pin getInst]]
    }
    dict for {corner misses} $shift_misses {
        set kept [dict create]
        dict for {pin entry} $misses {
            lassign $entry slack start_pin
            if {$taken > 0 && [pin_domain $start_pin] == "adc_fclk" && [pin_domain $pin] != "adc_fclk"} {
                set slack [expr {$slack - [dict get $adc_shift $corner]}]
            }
            if {$slack < $shift_select} {
                dict set kept $pin [list $slack $start_pin]
            }
        }
        dict set shift_misses $corner $kept
        progress "shift mode at $corner: [dict size $kept] flop inputs under $shift_select ps of hold after the ADC step"
    }

    # Shift-mode hold: a chain of delay buffers ahead of each missing flop input
    set hold_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "BUFx2_ASAP7_75t_L"}]
    set stages [dict create]
    dict for {corner misses} $shift_misses {
        set stage [dict get $shift_stage $corner]
        dict for {pin entry} $misses {
            set need [expr {int(ceil(($shift_margin - [lindex $entry 0]) / $stage))}]
            if {![dict exists $stages $pin] || [dict get $stages $pin] < $need} {
                dict set stages $pin $need
            }
        }
    }
    set chained 0
    dict for {pin count} $stages {
        set count [expr {min($count, 8)}]
        set setup [get_property [named_pin $pin] slack_max]
        set added [expr {$count * [dict get $shift_stage slow] * 1.1}]
        if {[string is double -strict $setup] && $setup - $added < $setup_margin + 50.0} {
            puts "eco: $pin left: $count stages would leave [format %.1f [expr {$setup - $added}]] ps of func setup"
            continue
        }
        set iterm [sta::sta_to_db_pin [named_pin $pin]]
        if {[$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch]} {
            puts "eco: $pin left: its net is don't-touch"
            continue
        }
        lassign [centre [list $iterm]] x y
        for {set i 0} {$i < $count} {incr i} {
            set name [eco_name hold]
            insert_buffer -buffer_cell $hold_cell -load_pins [named_pin $pin] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
        }
        puts "eco: $count x $hold_cell ahead of $pin"
        incr chained
    }
    progress "delay chains ahead of $chained flop inputs for shift-mode hold"
}

# Repair setup, then hold without breaking the setup margin
set passes [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "setup hold"}]
if {"setup" in $passes} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    progress "repaired setup"
}
if {"hold" in $passes} {
    # The DAC port flops are held don't-touch with their lanes; hold repair stops with RSZ-3009 where one of their
    # inputs needs a buffer, so they are released for the repair alone (the check of the don't-touch cells below
    # holds them to their masters and places)
    set held_flops {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [regexp {^u_dac/dac_(data|valid)} [$inst getName]] &&
                [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            lappend held_flops $inst
            $inst setDoNotTouch 0
        }
    }
    # A scan input captures only with scan_en high, in shift mode, where the shift-mode step above holds it to
    # ECO_SHIFT_HOLD_SELECT_PS; the func repair leaves scan inputs out, so that its margin applies to the rest
    if {$repair_mode == "func"} {
        set scan_inputs {}
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm SI]
            if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
                lappend scan_inputs [sta_pin $iterm]
            }
        }
        set_false_path -hold -to $scan_inputs
        progress "[llength $scan_inputs] scan inputs left to the shift-mode step"
    }
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    foreach inst $held_flops {
        $inst setDoNotTouch 1
    }
    progress "repaired hold"
}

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

# Destroy the wires of every net whose pins changed or moved, or with ECO_REROUTE=all of every signal net but the
# unchanged clock and don't-touch nets
# Routed in place, the new cells' pins meet the wires that already cross their sites, and the router leaves routed
# nets alone for its first three passes: the func ECO round on the closure layout still had 652 markers after two
# passes of 19 minutes each. Routed again from the stored guides, the layout converges as the flow's own route did.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "near"}]
if {$reroute ni {near changed all}} {
    utl::error FLW 972 "ECO_REROUTE $reroute is none of near, changed and all"
}

# Convert microns to database units
proc dbu_of {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Return the boxes {x1 y1 x2 y2} of every marker below a marker category, grown by a margin
proc marker_boxes {category margin} {
    set boxes {}
    foreach marker [$category getMarkers] {
        set box [$marker getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach sub [$category getMarkerCategories] {
        set boxes [concat $boxes [marker_boxes $sub $margin]]
    }
    return $boxes
}

# Return the signal nets, neither clock nor don't-touch, whose low-layer wires in a database cross any of a list of
# boxes {x1 y1 x2 y2} in database units
proc nets_near {name database boxes {instances 0}} {
    set box_file $::env(OBJECTS_DIR)/${name}_boxes.txt
    set net_file $::env(OBJECTS_DIR)/${name}_nets.txt
    set file [open $box_file w]
    foreach box $boxes {
        puts $file [join $box " "]
    }
    close $file
    file delete -force $net_file
    set script $::env(PROJECT_DIR)/flow/eco_nets_near.py
    puts [exec env DATABASE=$database BOXES=$box_file NEAR_OUT=$net_file NEAR_INSTANCES=$instances \
        openroad -python -no_init -no_splash -exit $script 2>@ stderr]
    if {![file isfile $net_file]} {
        utl::error FLW 973 "no list of nets near the boxes of $name"
    }
    set file [open $net_file]
    set names [split [string trim [read $file]] \n]
    close $file
    set block [ord::get_db_block]
    set nets {}
    foreach net_name $names {
        set net [$block findNet $net_name]
        if {$net != "NULL" && [$net getSigType] == "SIGNAL" && ![$net isDoNotTouch]} {
            lappend nets $net
        }
    }
    return $nets
}
set rerouted {}
set kept_wires 0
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
    if {!$touched && $reroute == "all" && [dict size $changed_cells] > 0} {
        if {[$net getSigType] == "CLOCK" || [dict exists $kept_nets $name]} {
            incr kept_wires
        } else {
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
# Free the tracks over the changed cells
# A wire of an unchanged net that crosses a new or resized cell meets its pins, and the detailed router leaves such
# nets alone for its first passes (a changed-nets-only round on the release 1.0 layout still had 652 markers after
# two passes). Their wires are destroyed too, so that the first pass routes them around the new cells, and so are
# the wires of every net on a cell beside a changed one: with those kept, the router computed pin access again for
# such a cell and stopped in its third pass with DRT-1231 (a pin without an access point).
set near_margin [dbu_of [expr {[info exists ::env(ECO_NEAR_UM)] ? $::env(ECO_NEAR_UM) : 1.0}]]
# Read the pins that an earlier start of this round found without an access point
# Each such pin's cell, grown by twice the margin, joins the boxes, so that its nets and the wires around it are
# routed again from the first pass of this start.
set access_pins {}
if {[info exists ::env(ECO_ACCESS_PINS)] && [file isfile $::env(ECO_ACCESS_PINS)]} {
    set file [open $::env(ECO_ACCESS_PINS)]
    set access_pins [lsort -unique [split [string trim [read $file]] \n]]
    close $file
}
if {$reroute == "near" && [dict size $changed_cells] > 0} {
    set boxes {}
    dict for {name change} $changed_cells {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $near_margin}] [expr {[$box yMin] - $near_margin}] \
            [expr {[$box xMax] + $near_margin}] [expr {[$box yMax] + $near_margin}]]
    }
    foreach pin $access_pins {
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        if {$inst == "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst == "NULL"} {
            utl::error FLW 974 "pin $pin without an access point in an earlier start names no cell of the database"
        }
        set box [$inst getBBox]
        set margin [expr {2 * $near_margin}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        puts "eco: freeing the nets around $pin, which an earlier start found without an access point"
    }
    set freed 0
    foreach net [nets_near eco_cells $database $boxes 1] {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
            incr freed
        }
    }
    puts "eco: freed the wires of $freed more nets that cross the [dict size $changed_cells] changed cells"
}
if {[dict size $changed_cells] == 0 && $reroute == "all"} {
    puts "eco: no cell changed, so no wire is destroyed"
}
if {$reroute == "all"} {
    puts "eco: rerouting [llength $rerouted] nets, keeping the wires of $kept_wires unchanged clock and don't-touch nets"
} else {
    puts "eco: rerouting [llength $rerouted] nets: [lrange $rerouted 0 199][expr {[llength $rerouted] > 200 ? " ..." : ""}]"
}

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
# Route in detail, and stop on a pin without an access point
# The router can stop with DRT-1231 on a pin of a cell beside the freed wires. Started again in the same session, it
# left hundreds of spacing markers on wires that nothing had touched, so the pin is written to ECO_ACCESS_PINS and
# the round ends with status 3: scripts/eco_round.sh then starts it again in a new session, which frees the wires
# around that pin's cell from the first pass.
proc route_in_detail {route_args label} {
    set log $::env(OBJECTS_DIR)/eco_route_$label.log
    if {![catch {tee -file $log [concat detailed_route $route_args]} message]} {
        return
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![string match "*DRT-1231*" $message] || [llength $pins] == 0} {
        error $message
    }
    if {![info exists ::env(ECO_ACCESS_PINS)]} {
        utl::error FLW 975 "DRT-1231 in the $label route, and ECO_ACCESS_PINS names no file for the pins"
    }
    set file [open $::env(ECO_ACCESS_PINS) a]
    foreach {line pin} $pins {
        puts $file $pin
    }
    close $file
    progress "DRT-1231 in the $label route on [join [lmap {line pin} $pins {set pin}] {, }], written to\
        $::env(ECO_ACCESS_PINS); the round ends for a new start"
    exit 3
}

if {[llength $rerouted] > 0} {
    set route_args [concat -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt $route_args]
    route_in_detail $route_args first
    progress "routed in detail"

    # Free the nets around the markers left and route again
    set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 2}]
    set retry 0
    while {$reroute == "near" && $retry < $retries} {
        set category [$block findMarkerCategory DRC]
        if {$category == "NULL" || [$category getMarkerCount] == 0} {
            break
        }
        incr retry
        if {[catch {marker_boxes $category $near_margin} boxes]} {
            puts "eco: could not read the markers' boxes ($boxes); no retry"
            break
        }
        set retry_db $::env(OBJECTS_DIR)/eco_retry_$retry.odb
        write_db $retry_db
        set freed 0
        foreach net [nets_near eco_markers_$retry $retry_db $boxes] {
            if {[$net getWire] != "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        progress "retry $retry: [$category getMarkerCount] markers, freed the wires of $freed nets around them"
        route_in_detail $route_args retry_$retry
        progress "retry $retry: routed in detail"
    }

    # Repair antennas and route again
    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        route_in_detail $route_args antenna_$antenna_rounds
        incr antenna_rounds
    }
    progress "[check_antennas] nets over the antenna rules after $antenna_rounds repair rounds"
} else {
    progress "nothing to route"
}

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
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
set before [clock seconds]
write_db $output
if {![file isfile $output] || [file mtime $output] < $before} {
    utl::error FLW 965 "could not write $output"
}
if {[file normalize $sdc] != [file normalize "[file rootname $output].sdc"]} {
    file copy -force $sdc "[file rootname $output].sdc"
}
progress "wrote $output"

# Judge the result, unless ECO_JUDGE_OUTPUT is 0
if {![info exists ::env(ECO_JUDGE_OUTPUT)] || $::env(ECO_JUDGE_OUTPUT)} {
    set extracted $::env(OBJECTS_DIR)/eco_output.spef
    extract_spef eco_extract_output $output $extracted
    foreach corner $corners {
        dict set spefs $corner $extracted
    }
    judge after $output $spefs
}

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
