# Hold buffers by cause

# Run as openroad -exit -no_init scripts/hold_causes.tcl with FLOW_VARS set to the flow's vars.tcl and DATABASE to a
# database with a built tree. SPEF names extracted parasitics; without it the placement estimate is used. REPORT
# names a file for the table of every hold buffer.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
set start [clock seconds]

# Print a progress line with the elapsed time
proc progress {text} {
    puts [format "hold_causes: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Load the slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
progress "reading $::env(DATABASE)"
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
if {[info exists ::env(SPEF)]} {
    progress "parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    progress "placement estimate of the parasitics"
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Sort a cell into macro, register, buffer, tie, gate or other
# Registers include the clock gates, whose enable and test enable are timing endpoints like a flop's inputs.
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $name]} {
        return register
    }
    if {[regexp {^(BUF|INV|HB|DLY|CKBUF|CKINV)} $name]} {
        return buffer
    }
    if {[regexp {^TIE} $name]} {
        return tie
    }
    foreach {mux clock} $::clock_muxes {
        if {[inside $inst $mux]} {
            return other
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return gate
        }
    }
    return other
}

# Test whether an instance is a hold buffer by its leaf name and master
proc hold_buffer {inst} {
    set leaf [lindex [split [$inst getName] /] end]
    return [expr {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $leaf]
        && [regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]}]
}

# Return the clock domain of a register or SRAM macro
# A macro's clock pin is clk, so its tree is walked up here to the first clock gate or clock mux.
proc domain {inst} {
    if {[info exists ::domains($inst)]} {
        return $::domains($inst)
    }
    if {![[$inst getMaster] isBlock]} {
        set ::domains($inst) [clock_domain $inst]
        return $::domains($inst)
    }
    set clock ""
    set net [[$inst findITerm clk] getNet]
    while {$net != "NULL"} {
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            break
        }
        set source [$driver getInst]
        foreach {mux mux_clock} $::clock_muxes {
            if {[inside $source $mux]} {
                set clock $mux_clock
            }
        }
        if {$clock != ""} {
            break
        }
        if {[$source findITerm CLK] != "NULL"} {
            set clock [clock_domain $source]
            break
        }
        if {![regexp {^(BUF|CKBUF)} [[$source getMaster] getName]]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    set ::domains($inst) $clock
    return $clock
}

# Name an instance pin
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the timing endpoints in the fanout of a net, each as {kind name instance}
# The walk passes buffers, inverters and gates, and stops at registers, macros, output ports and clock nets.
# Kind is port, scan (SI or SE pin), macro or data. The longest series of hold buffers on a path of buffers and
# inverters alone goes into the variable that depth_name names.
proc fanout_endpoints {start_net depth_name} {
    upvar $depth_name depth
    set depth 0
    set endpoints {}
    set queue [list [list $start_net 0 1]]
    set visited [dict create $start_net 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net holds direct
        if {$direct && $holds > $depth} {
            set depth $holds
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "OUTPUT"} {
                lappend endpoints [list port [$bterm getName] NULL]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [cell_kind $inst] {
                macro {
                    if {$pin != "clk"} {
                        lappend endpoints [list macro [pin_name $iterm] $inst]
                    }
                    continue
                }
                register {
                    if {$pin in {SI SE}} {
                        lappend endpoints [list scan [pin_name $iterm] $inst]
                    } elseif {$pin != "CLK"} {
                        lappend endpoints [list data [pin_name $iterm] $inst]
                    }
                    continue
                }
                buffer {
                    set next_holds [expr {$direct ? $holds + [hold_buffer $inst] : 0}]
                    set next_direct $direct
                }
                gate {
                    set next_holds 0
                    set next_direct 0
                }
                default {
                    continue
                }
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
                    continue
                }
                set next [$output getNet]
                if {[$next getSigType] == "CLOCK" || [dict exists $visited $next]} {
                    continue
                }
                dict set visited $next 1
                lappend queue [list $next $next_holds $next_direct]
            }
        }
    }
    return [lsort -unique $endpoints]
}

# Return the start points in the fanin cone of a gate, each as {kind name instance}
# Kind is port, macro or register; tie cells and undriven nets add nothing.
proc fanin_startpoints {gate} {
    if {[info exists ::fanin_cache($gate)]} {
        return $::fanin_cache($gate)
    }
    set startpoints {}
    set queue [list $gate]
    set visited [dict create $gate 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] == "INPUT"} {
                    lappend startpoints [list port [$bterm getName] NULL]
                }
            }
            set driver [net_driver $net]
            if {$driver == "NULL"} {
                continue
            }
            set source [$driver getInst]
            set kind [cell_kind $source]
            if {$kind in {macro register}} {
                lappend startpoints [list $kind [pin_name $driver] $source]
            } elseif {$kind in {buffer gate} && ![dict exists $visited $source]} {
                dict set visited $source 1
                lappend queue $source
            }
        }
    }
    set ::fanin_cache($gate) [lsort -unique $startpoints]
    return $::fanin_cache($gate)
}

# Walk back from a net through buffers and inverters to the chain's source
# Returns {label startpoints holds logic}: the hold buffers passed on the way are counted in holds, and logic is 1
# where the source is a gate, whose fanin cone gives the start points.
proc chain_source {net} {
    set holds 0
    while {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [list "port [$bterm getName]" [list [list port [$bterm getName] NULL]] $holds 0]
            }
        }
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            break
        }
        set source [$driver getInst]
        switch [cell_kind $source] {
            buffer {
                incr holds [hold_buffer $source]
                set net [[$source findITerm A] getNet]
            }
            register -
            macro {
                set kind [cell_kind $source]
                return [list [pin_name $driver] [list [list $kind [pin_name $driver] $source]] $holds 0]
            }
            gate {
                set startpoints [fanin_startpoints $source]
                return [list "[pin_name $driver] ([llength $startpoints] start points)" $startpoints $holds 1]
            }
            default {
                return [list [pin_name $driver] {} $holds 0]
            }
        }
    }
    return [list none {} $holds 0]
}

# Classify one endpoint against the chain's start points
# The first match wins: port, scan, crossing, macro, functional.
proc endpoint_class {endpoint startpoints} {
    lassign $endpoint kind name inst
    if {$kind == "port"} {
        return [list port $name]
    }
    foreach startpoint $startpoints {
        if {[lindex $startpoint 0] == "port"} {
            return [list port [lindex $startpoint 1]]
        }
    }
    if {$kind == "scan"} {
        return [list scan ""]
    }
    set endpoint_clock [domain $inst]
    foreach startpoint $startpoints {
        lassign $startpoint start_kind start_name start_inst
        set start_clock [domain $start_inst]
        if {$start_clock == "" || $endpoint_clock == ""} {
            lappend ::unknown_domains [expr {$start_clock == "" ? $start_name : $name}]
        } elseif {$start_clock != $endpoint_clock} {
            return [list crossing "$start_clock to $endpoint_clock"]
        }
    }
    if {$kind == "macro"} {
        return [list macro ""]
    }
    foreach startpoint $startpoints {
        if {[lindex $startpoint 0] == "macro"} {
            return [list macro ""]
        }
    }
    return [list functional ""]
}

# Return the delay of a hold buffer at SS, from its input to its output
proc buffer_delay {inst} {
    set input [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
    set output [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    if {![string is double -strict $input] || ![string is double -strict $output]} {
        return 0.0
    }
    return [expr {$output - $input}]
}

# Find the hold buffers
set buffers {}
foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
        lappend buffers $inst
    }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
if {[llength $buffers] == 0} {
    utl::error FLW 981 "found no hold buffer (hold<N> or eco_hold_<N>) in $::env(DATABASE)"
}
progress "[llength $buffers] hold buffers"

# Trace each buffer back to its source and forward to its endpoints, and classify it
set classes {port scan crossing macro functional}
set ::unknown_domains {}
set rows {}
set untraced {}
set through_logic 0
set unsourced 0
set mixed 0
foreach class $classes {
    set buffer_count($class) 0
    set class_endpoints($class) [dict create]
}
set causes [dict create crossing [dict create] port [dict create]]
set reached [dict create]
foreach inst $buffers {
    lassign [chain_source [[$inst findITerm A] getNet]] source startpoints upstream logic
    set endpoints [fanout_endpoints [[$inst findITerm Y] getNet] downstream]
    set length [expr {$upstream + 1 + $downstream}]
    if {[llength $endpoints] == 0} {
        lappend untraced [$inst getName]
        continue
    }
    incr through_logic $logic
    if {[llength $startpoints] == 0} {
        incr unsourced
    }
    set best ""
    set detail ""
    set found {}
    foreach endpoint $endpoints {
        lassign [endpoint_class $endpoint $startpoints] class what
        lappend found $class
        if {$best == "" || [lsearch $classes $class] < [lsearch $classes $best]} {
            set best $class
            set detail $what
        }
        dict set reached [lindex $endpoint 1] 1
    }
    if {[llength [lsort -unique $found]] > 1} {
        incr mixed
    }
    incr buffer_count($best)
    foreach endpoint $endpoints {
        dict set class_endpoints($best) [lindex $endpoint 1] 1
    }
    if {[dict exists $causes $best]} {
        regsub {\[[0-9]+\]$} $detail {[*]} group
        set count [expr {[dict exists $causes $best $group] ? [dict get $causes $best $group] : 0}]
        dict set causes $best $group [expr {$count + 1}]
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $length $source \
        [lmap endpoint $endpoints {lindex $endpoint 1}] $best $detail]
}
progress "traced [llength $rows] buffers, [llength $untraced] without an endpoint, $unsourced without a start point,\
    $through_logic sourced through logic"
if {[llength $untraced] > 0} {
    utl::error FLW 982 "[llength $untraced] of [llength $buffers] hold buffers reach no endpoint, first\
        [lrange $untraced 0 4]"
}
if {[llength $::unknown_domains] > 0} {
    set unknown [lsort -unique $::unknown_domains]
    utl::error FLW 983 "[llength $unknown] registers or macros have no known clock domain, first\
        [lrange $unknown 0 4]"
}

# Measure the hold buffers in series ahead of each endpoint, and their delay at SS
# The walk goes back from the endpoint through buffers and inverters alone. Endpoints behind the same buffers, such
# as the scan enable pins, share one chain.
set chains [dict create]
foreach endpoint [dict keys $reached] {
    if {[string first / $endpoint] < 0} {
        set net [[$block findBTerm $endpoint] getNet]
    } else {
        set separator [string last / $endpoint]
        set inst [$block findInst [string range $endpoint 0 [expr {$separator - 1}]]]
        set net [[$inst findITerm [string range $endpoint [expr {$separator + 1}] end]] getNet]
    }
    set series {}
    while {$net != "NULL"} {
        set driver [net_driver $net]
        if {$driver == "NULL" || [cell_kind [$driver getInst]] != "buffer"} {
            break
        }
        set source [$driver getInst]
        if {[hold_buffer $source]} {
            lappend series $source
        }
        set net [[$source findITerm A] getNet]
    }
    if {[llength $series] > 0} {
        dict lappend chains $series $endpoint
    }
}
set longest {}
dict for {series endpoints} $chains {
    set delay 0.0
    foreach inst $series {
        set delay [expr {$delay + [buffer_delay $inst]}]
    }
    lappend longest [list [lindex [lsort -dictionary $endpoints] 0] [llength $series] $delay [llength $endpoints]]
}
set longest [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $longest]]

# Report by class
set total_endpoints [dict size $reached]
foreach class $classes {
    puts [format "hold_causes: %s %d buffers, %d endpoints" $class $buffer_count($class) \
        [dict size $class_endpoints($class)]]
}
puts [format "hold_causes: total %d buffers, %d endpoints" [llength $rows] $total_endpoints]
puts [format "hold_causes: %d buffers feed endpoints of mixed classes" $mixed]
foreach class {crossing port} {
    set entries {}
    dict for {what count} [dict get $causes $class] {
        lappend entries [list $what $count]
    }
    foreach entry [lsort -integer -decreasing -index 1 $entries] {
        puts [format "hold_causes: %s %s %d buffers" $class {*}$entry]
    }
}
puts "hold_causes: longest chains of hold buffers ahead of an endpoint (buffers in series, delay at SS)"
foreach chain [lrange $longest 0 9] {
    lassign $chain endpoint holds delay shared
    puts [format "hold_causes: chain %d buffers %.1f ps at %s (endpoints on this chain: %d)" $holds $delay \
        $endpoint $shared]
}

# Write the table
if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file "# Hold buffers by cause, written by scripts/hold_causes.tcl from $::env(DATABASE)"
    puts $file "# Chain counts the hold buffers in series through the buffer; endpoints are separated by spaces."
    puts $file [join {buffer master chain source endpoints class cause} \t]
    foreach row $rows {
        lassign $row name master length source endpoints class detail
        puts $file [join [list $name $master $length $source [join $endpoints " "] $class $detail] \t]
    }
    close $file
    progress "wrote $::env(REPORT)"
}
