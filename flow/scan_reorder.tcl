# Scan chain reorder by leaf arrival

# Each chain keeps its flops and ports but runs from its latest leaves to its earliest, so that no link between two
# leaves captures on a later clock than it launches on. Leaves within SCAN_REORDER_WINDOW_PS of the latest are taken
# nearest first, since a strict order by arrival lengthened the placed wire by 5.4%.

set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_guard.tcl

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

# Take the window for nearest-first order, in ps; below 0, the order is strictly by arrival
set ::scan_reorder_window [expr {[info exists ::env(SCAN_REORDER_WINDOW_PS)] ? $::env(SCAN_REORDER_WINDOW_PS) : 10.0}]
set moved_links 0
set removed_buffers 0
set removed_names {}
set functional_before [functional_drivers $block]
for {set index 0} {$index < 16} {incr index} {
    lassign [trace_chain $block $index] members buffers
    set count [llength $members]
    set removed {}

    # Hold the DAC port flops behind the flops they followed
    # They and their output nets are don't-touch from this stage on, and global routing's slew repair stopped with
    # RSZ-3006 on a long new link into one.
    set attached [dict create]
    set free {}
    set anchor ""
    foreach inst $members {
        if {[regexp {^u_dac/dac_(data|valid)} [$inst getName]]} {
            dict lappend attached $anchor $inst
        } else {
            lappend free $inst
            set anchor $inst
        }
    }

    # Group the other flops by leaf net, in the stitch's order, and take each leaf's mean arrival
    set leaves [dict create]
    set arrivals [dict create]
    foreach inst $free {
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

    # Put the held flops back behind the flops they followed
    set ordered [expr {[dict exists $attached ""] ? [dict get $attached ""] : {}}]
    foreach inst $chain {
        lappend ordered $inst
        if {[dict exists $attached $inst]} {
            lappend ordered {*}[dict get $attached $inst]
        }
    }
    if {[llength $ordered] != $count} {
        utl::error FLW 998 "chain $index: reordered [llength $ordered] of $count flops"
    }
    set chain $ordered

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

    # Drive the scan output from the new last flop, through the port's output buffer if it drives the port alone
    # A buffer that the flow put on the old last flop's output may also drive that flop's functional loads; its input
    # stays, and the port alone moves to the new last flop, where flow/test_clocks.tcl buffers it.
    set output_net [$output_bterm getNet]
    if {[regexp {^BUF} [[$output_driver getMaster] getName]] && [llength [$output_net getITerms]] == 1} {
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
            lappend removed_names [$buffer getName]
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
check_functional_drivers $block $functional_before $removed_names
