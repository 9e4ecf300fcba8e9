# Reorder each scan chain by the clock arrival of its leaves
# Sourced by flow/post_cts.tcl once the tree is built and timed, ahead of timing repair, when SCAN_REORDER is 1.
# The chains were stitched by place before the tree existed, so a link between two leaves inherits their skew, and
# a link whose capturing flop is clocked later than its launching one needs hold buffers: 1,291 endpoints and 2,646
# hold buffers at this stage, 1,641 of them on scan links, in the working run of release 1.1's flow. Here each chain
# keeps its flops and its two ports, and takes its leaves from the latest mean arrival at SS to the earliest, so that
# a link between two leaves runs from a later clock to an earlier one. Among the leaves within
# SCAN_REORDER_WINDOW_PS (10 ps) of the latest left, the next is the one with a flop nearest to the chain's end so
# far, and its flops follow nearest first; a strict order by arrival (a window below 0) lengthened the placed wire by
# 5.4%, and this one by 0.3%. The chain still ends on no synchronizer's first stage.

set block [ord::get_db_block]

# Return the flops of a chain from its scan input to its scan output, and the buffers on its links
proc trace_chain {block index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set members {}
    set buffers {}
    while {$net != "NULL"} {
        if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] == "INPUT"} {
            break
        }
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend members $source
            set net [[$source findITerm SI] getNet]
        } elseif {[regexp {^BUF} $master]} {
            lappend buffers $source
            set net [[$source findITerm A] getNet]
        } else {
            utl::error FLW 996 "chain $index passes through [$source getName] ($master)"
        }
    }
    return [list [lreverse $members] $buffers]
}

# Return the net that a scan input port drives into the block, past its input buffer
proc scan_port_net {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Arrival of a flop's clock pin at SS
proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# SCAN_REORDER_WINDOW_PS: leaves whose arrivals lie this close are taken in the order of place; below 0, strictly
# by arrival
set ::scan_reorder_window [expr {[info exists ::env(SCAN_REORDER_WINDOW_PS)] ? $::env(SCAN_REORDER_WINDOW_PS) : 10.0}]
set moved_links 0
set removed_buffers 0
for {set index 0} {$index < 16} {incr index} {
    lassign [trace_chain $block $index] members buffers
    set count [llength $members]
    set removed {}

    # Group the flops by leaf net, in the stitch's order, and take each leaf's mean arrival
    set leaves [dict create]
    set arrivals [dict create]
    foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        set name [$leaf getName]
        dict lappend leaves $name $inst
        dict lappend arrivals $name [clock_arrival $inst]
    }
    set order {}
    dict for {name times} $arrivals {
        set total 0.0
        foreach time $times {
            set total [expr {$total + $time}]
        }
        lappend order [list $name [expr {$total / [llength $times]}]]
    }
    set chain {}
    if {$::scan_reorder_window < 0} {
        foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $order]] {
            lappend chain {*}[dict get $leaves [lindex $entry 0]]
        }
    } else {
        # Take next, among the leaves within the window of the latest one left, the leaf with a flop nearest to
        # the chain's end so far, and walk its flops from the nearest on
        lassign [[lindex $members 0] getLocation] x y
        set left [lsort -index 0 $order]
        while {[llength $left] > 0} {
            set latest [lindex [lsort -real -decreasing -index 1 $left] 0 1]
            set best ""
            set best_distance ""
            foreach entry $left {
                if {[lindex $entry 1] < $latest - $::scan_reorder_window} {
                    continue
                }
                foreach inst [dict get $leaves [lindex $entry 0]] {
                    lassign [$inst getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best_distance == "" || $distance < $best_distance} {
                        set best $entry
                        set best_distance $distance
                    }
                }
            }
            set left [lsearch -all -inline -not -exact $left $best]
            set flops [dict get $leaves [lindex $best 0]]
            while {[llength $flops] > 0} {
                set nearest ""
                set nearest_distance ""
                foreach inst $flops {
                    lassign [$inst getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$nearest_distance == "" || $distance < $nearest_distance} {
                        set nearest $inst
                        set nearest_distance $distance
                    }
                }
                lappend chain $nearest
                lassign [$nearest getLocation] x y
                set flops [lsearch -all -inline -not -exact $flops $nearest]
            }
        }
    }

    # End the chain on the last flop that is not a synchronizer's first stage
    set end [expr {$count - 1}]
    set swap $end
    while {$swap >= 0 && [first_sync_stage [lindex $chain $swap]]} {
        incr swap -1
    }
    if {$swap != $end} {
        set ending [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        lappend chain $ending
    }

    # Count the links that change
    set old_links [dict create]
    for {set k 1} {$k < $count} {incr k} {
        dict set old_links "[[lindex $members [expr {$k - 1}]] getName] [[lindex $members $k] getName]" 1
    }
    set changed 0
    for {set k 1} {$k < $count} {incr k} {
        if {![dict exists $old_links "[[lindex $chain [expr {$k - 1}]] getName] [[lindex $chain $k] getName]"]} {
            incr changed
        }
    }

    # Wire the chain again from its scan input, past the port's input buffer
    set output_bterm [$block findBTerm "scan_out\[$index\]"]
    set output_driver [[net_driver [$output_bterm getNet]] getInst]
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Drive the scan output from the new last flop, through the port's output buffer if it has one
    if {[regexp {^BUF} [[$output_driver getMaster] getName]]} {
        set output_input [$output_driver findITerm A]
        if {[$output_input getNet] != $previous} {
            $output_input disconnect
            $output_input connect $previous
        }
    } elseif {[lindex $chain end] != $output_driver} {
        $output_bterm disconnect
        $output_bterm connect $previous
    }

    # Remove the link buffers that drive nothing now
    set removing 1
    while {$removing} {
        set removing 0
        foreach buffer $buffers {
            if {[lsearch -exact $removed $buffer] >= 0} {
                continue
            }
            set out_net [[$buffer findITerm Y] getNet]
            if {$out_net != "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0)} {
                continue
            }
            lappend removed $buffer
            odb::dbInst_destroy $buffer
            if {$out_net != "NULL"} {
                odb::dbNet_destroy $out_net
            }
            incr removed_buffers
            set removing 1
        }
    }

    set arrival_first [clock_arrival [lindex $chain 0]]
    set arrival_last [clock_arrival [lindex $chain end]]
    puts [format "scan_reorder: chain %d, %d flops on %d leaves, %d links changed, arrivals %.1f to %.1f ps" \
        $index $count [dict size $leaves] $changed $arrival_first $arrival_last]
    incr moved_links $changed
}
puts "scan_reorder: $moved_links links changed, $removed_buffers link buffers removed"
