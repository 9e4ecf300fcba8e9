# Converter lane table

# Report a failure and stop
proc fail {message} {
    puts "converter_lanes: $message"
    puts "converter_lanes: FAIL"
    exit 1
}

# Return a figure, or stop if the timer gave no finite number for it
proc checked {lane name value} {
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        fail "$lane has no usable $name (got '$value')"
    }
    return $value
}

# Check the settings
foreach name {FLOW_VARS DATABASE TIMING_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
    fail "TIMING_CORNER must be slow or fast, not '$corner'"
}

# LIMIT_PS replaces the specification's 40 ps, for a check of the check
set limit 40.0
if {[info exists ::env(LIMIT_PS)]} {
    set limit $::env(LIMIT_PS)
}
if {![string is double -strict $limit] || $limit <= 0} {
    fail "LIMIT_PS must be a positive number of ps, not '$limit'"
}

# Load one corner
# One corner is loaded at a time, since with both loaded the forwarded clock's latency mixes them.
puts "converter_lanes: $corner corner, reading $::env(DATABASE)"
if {[catch {
    source $::env(FLOW_VARS)
    set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    foreach lib $libraries {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer M6
    set ::clock_tree_built 1
    source $::env(PROJECT_DIR)/flow/flow.sdc
} message]} {
    fail "cannot load the design: $message"
}

# Name the lanes
set adc_lanes {}
set dac_lanes {}
for {set bit 0} {$bit < 28} {incr bit} {
    lappend adc_lanes "adc_data\[$bit\]"
    lappend dac_lanes "dac_data\[$bit\]"
}
lappend adc_lanes adc_valid
lappend dac_lanes dac_valid
foreach lane [concat $adc_lanes $dac_lanes] {
    if {[get_ports -quiet $lane] == ""} {
        fail "lane $lane has no port"
    }
}

# Return the register data pins that a lane's port reaches through buffers and inverters
proc capture_pins {lane} {
    set bterm [[ord::get_db_block] findBTerm $lane]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        fail "lane $lane is not connected in the layout"
    }
    set nets [list [get_nets [[$bterm getNet] getName]]]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[dict exists $::register_data_pins $pin]} {
                lappend found $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell liberty_cell]
            if {$master == "" || !([get_property $master is_buffer] || [get_property $master is_inverter])} {
                fail "lane $lane reaches [get_full_name $pin] before any flop"
            }
            set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {$next != ""} {
                lappend nets $next
            }
        }
    }
    return $found
}

# Find each ADC lane's capture flop and its clock pin
puts "converter_lanes: tracing the ADC lanes to their capture flops"
set register_data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set register_data_pins $pin 1
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins $pin 1
}
set captures [dict create]
foreach lane $adc_lanes {
    set pins [capture_pins $lane]
    if {[llength $pins] != 1} {
        fail "lane $lane reaches [llength $pins] flops, not one: [join [lmap pin $pins {get_full_name $pin}] ", "]"
    }
    set data_pin [lindex $pins 0]
    set clock_pin {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin]] {
        if {[dict exists $register_clock_pins $pin]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin == ""} {
        fail "lane $lane capture flop [get_full_name $data_pin] has no clock pin"
    }
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {$clocks != "adc_fclk"} {
        fail "lane $lane capture flop [get_full_name $clock_pin] is clocked by '$clocks', not adc_fclk"
    }
    dict set captures $lane [list $data_pin $clock_pin]
}
puts "converter_lanes: [dict size $captures] ADC lanes, one capture flop each on adc_fclk"

# Load the parasitics
# The table is meant for extracted parasitics of the routed layout, and the global routing estimate serves a trial
# run. Without either the script stops rather than fall back to the placement estimate. The table names the source.
set extract [expr {[info exists ::env(EXTRACT)] && $::env(EXTRACT) == 1}]
set global_route [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) == 1}]
if {[info exists ::env(SPEF)]} {
    set parasitics "read from $::env(SPEF)"
    puts "converter_lanes: reading $::env(SPEF)"
    if {[catch {read_spef $::env(SPEF)} message]} {
        fail "cannot read $::env(SPEF): $message"
    }
} elseif {$extract} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {![info exists ::env(EXTRACTED_SPEF)]} {
        fail "EXTRACT=1 needs EXTRACTED_SPEF to name the file to write"
    }
    set spef $::env(EXTRACTED_SPEF)

    # Refuse a database without detailed routing, since the extractor then finds no wires and times ideal nets
    set unrouted 0
    set signal_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr signal_nets
        if {[$net getWire] == "NULL"} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        fail "EXTRACT=1 needs detailed routing, but $unrouted of $signal_nets signal nets have no wires"
    }

    # Extract, then read the result back for timing
    puts "converter_lanes: extracting $signal_nets nets with [file tail $rules]"
    file delete -force $spef
    if {[catch {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef $spef
    } message]} {
        fail "extraction failed: $message"
    }
    set parasitics "extracted with [file tail $rules], written to $spef"
} elseif {$global_route} {
    set parasitics "estimated from the stored global routes with pin access, not extracted"
    puts "converter_lanes: parasitics from the stored global routes"
    if {[catch {
        source $::env(FLOW_DIR)/grt_parasitics.tcl
        global_route_parasitics
    } message]} {
        fail "global routing failed: $message"
    }
} else {
    fail "no parasitics: set SPEF, EXTRACT=1 or GLOBAL_ROUTE=1"
}
puts "converter_lanes: parasitics $parasitics"

# Return a lane's data delay to its capture pin, the longest for max and the shortest for min
# Each delay is taken along the lane's own timing path from the port, so the input delay cancels.
proc data_delay {lane port pin path_delay} {
    set delays {}
    foreach edge {-rise_to -fall_to} {
        set path [find_timing_paths -from $port $edge $pin -path_delay $path_delay]
        if {[llength $path] != 1} {
            fail "lane $lane has no $path_delay path to [get_full_name $pin]"
        }
        set points [get_property $path points]
        set start [checked $lane "start arrival" [get_property [lindex $points 0] arrival]]
        set end [checked $lane "end arrival" [get_property [lindex $points end] arrival]]
        lappend delays [expr {$end - $start}]
    }
    return [tcl::mathfunc::$path_delay {*}$delays]
}

# Measure the ADC lanes
# The early figure pairs the shortest data delay with the latest insertion delay, and the late figure the longest
# with the earliest, both with the SDC's derates, as the hold and setup checks at the flop see them.
puts "converter_lanes: measuring the ADC lanes against adc_fclk"
set rows {}
foreach lane $adc_lanes {
    lassign [dict get $captures $lane] data_pin clock_pin
    set port [get_ports $lane]
    set data_early [checked $lane "data delay" [data_delay $lane $port $data_pin min]]
    set data_late [checked $lane "data delay" [data_delay $lane $port $data_pin max]]
    set insertion_early [checked $lane "insertion delay" [get_property $clock_pin arrival_min_rise]]
    set insertion_late [checked $lane "insertion delay" [get_property $clock_pin arrival_max_rise]]
    set early [expr {$data_early - $insertion_late}]
    set late [expr {$data_late - $insertion_early}]
    set basis [format "data %.1f to %.1f ps, insertion %.1f to %.1f ps at %s" \
        $data_early $data_late $insertion_early $insertion_late [get_full_name $data_pin]]
    lappend rows [list $lane adc $early $late $basis]
}

# Measure the DAC lanes
# Each lane's edges against dac_fclk at the pins follow from its setup slack, checked 10 ps after the clock edge, and
# its hold slack, checked 32 ps before it, so they carry the SDC's derates and common-path credit as sign-off does.
# The two figures are 40 ps either way less uncertainty, and must follow the DAC constraints if those change.
puts "converter_lanes: measuring the DAC lanes against dac_fclk"
set window_early -32.0
set window_late 10.0
foreach lane $dac_lanes {
    set port [get_ports $lane]
    set setup [checked $lane "setup slack" [get_property $port slack_max]]
    set hold [checked $lane "hold slack" [get_property $port slack_min]]
    set early [expr {$window_early + $hold}]
    set late [expr {$window_late - $setup}]
    set window [expr {$setup >= 0 && $hold >= 0 ? "inside" : "outside"}]
    set basis [format "hold slack %.1f ps, setup slack %.1f ps, %s the window" $hold $setup $window]
    lappend rows [list $lane dac $early $late $basis]
}
if {[llength $rows] != 58} {
    fail "measured [llength $rows] lanes, not 58"
}

# Judge every lane
set failing 0
set outside_window 0
set lines {}
lappend lines [format "%-13s %-6s %9s %9s %-7s %s" lane corner early_ps late_ps verdict basis]
foreach row $rows {
    lassign $row lane kind early late basis
    set verdict PASS
    if {$early < -$limit || $late > $limit} {
        set verdict FAIL
        incr failing
    }
    if {$kind == "dac" && ($early < $window_early || $late > $window_late)} {
        incr outside_window
    }
    lappend lines [format "%-13s %-6s %9.1f %9.1f %-7s %s" $lane $corner $early $late $verdict $basis]
}

# Find the worst figure of each kind
set summary {}
foreach kind {adc dac} {
    set selected [lsearch -all -inline -index 1 $rows $kind]
    set earliest [lindex [lsort -real -index 2 $selected] 0]
    set latest [lindex [lsort -real -index 3 $selected] end]
    lappend summary [format "%s worst %s lanes: earliest %.1f ps (%s), latest %.1f ps (%s), limit %.1f ps" \
        $corner [string toupper $kind] [lindex $earliest 2] [lindex $earliest 0] [lindex $latest 3] \
        [lindex $latest 0] $limit]
}
lappend summary [format "%s DAC window after uncertainty %.0f to %+.0f ps, for information: %d of 29 lanes outside" \
    $corner $window_early $window_late $outside_window]
lappend summary "$failing of 58 lanes off their clock edge by more than $limit ps"

# Print the table and write it for the runs record
foreach line $lines {
    puts $line
}
foreach line $summary {
    puts "converter_lanes: $line"
}
if {[info exists ::env(TABLE)]} {
    if {[catch {open $::env(TABLE) w} out]} {
        fail "cannot write the table: $out"
    }
    puts $out "# Generated by scripts/converter_lanes.tcl"
    puts $out "# Database $::env(DATABASE), $corner corner"
    puts $out "# Parasitics $parasitics"
    foreach line $lines {
        puts $out $line
    }
    foreach line $summary {
        puts $out "# $line"
    }
    close $out
    puts "converter_lanes: wrote $::env(TABLE)"
}

# Give the verdict
if {$failing > 0} {
    puts "converter_lanes: FAIL"
    exit 1
}
puts "converter_lanes: PASS"
