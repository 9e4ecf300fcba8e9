# Split wide clock leaves
#
# Sourced by flow/post_cts.tcl once the tree is built and timed at the placement estimate, ahead of the SRAM and DFE
# branches, the scan reorder and timing repair. It uses that file's register_clock_pin and tree_nets and
# flow/cts.tcl's split_sinks.
#
# Where registers are sparse, the tree builder's clusters of up to 30 sinks within CTS_CLUSTER_DIAMETER (100 um)
# reach across much of the die, and the spare flops, which lie on a grid over the standard-cell area
# (flow/spares.tcl), make such leaves. Sign-off limits the clock slew at the register pins to 60 ps at TT; on the
# routed layout a pin's slew at TT is about 0.78 of this step's placement estimate at SS.
#
# Each register-tree leaf whose worst sink slew at SS exceeds LEAF_SPLIT_SLEW_PS (60 ps) is cut in two across the
# longer side of its sinks' box. The half with the sink nearest the leaf's buffer keeps it; the other half gets a new
# buffer of the same master at the centre of its box, driven from the leaf buffer's input net, so both halves stay
# at the same tree level. A half that is still over the limit is cut again, up to LEAF_SPLIT_ROUNDS (3) rounds. The DAC
# leaf is left as it is, since the lanes are matched against the forwarded clock on it; the SRAM branches and the
# DFE port leaves are built after this step, and a leaf with an SRAM clock pin would be left as it is too.

proc leaf_split_slews {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc leaf_split_candidates {limit} {
    set block [ord::get_db_block]
    set nets {}
    foreach mux {u_core_clock_mux u_adc_clock_mux u_hclk_mux} {
        set root [[[$block findInst $mux/u_and_or] findITerm Y] getNet]
        foreach net [tree_nets $root 1] {
            set name [$net getName]
            if {[$net isDoNotTouch]} {
                continue
            }
            set driver [net_driver $net]
            if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set registers 0
            set macro 0
            set dac 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    set macro 1
                } elseif {[register_clock_pin $iterm]} {
                    incr registers
                }
                if {[string match "u_dac/*" [$inst getName]]} {
                    set dac 1
                }
            }
            if {$registers == 0 || $macro || $dac} {
                continue
            }
            if {[leaf_split_slews $net] > $limit} {
                lappend nets $name
            }
        }
    }
    return [lsort -dictionary -unique $nets]
}

proc leaf_split {} {
    set block [ord::get_db_block]
    set limit [expr {[info exists ::env(LEAF_SPLIT_SLEW_PS)] ? $::env(LEAF_SPLIT_SLEW_PS) : 60.0}]
    set rounds [expr {[info exists ::env(LEAF_SPLIT_ROUNDS)] ? $::env(LEAF_SPLIT_ROUNDS) : 3}]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set created 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set names [leaf_split_candidates $limit]
        if {[llength $names] == 0} {
            break
        }
        foreach name $names {
            set net [$block findNet $name]
            set driver [net_driver $net]
            set buffer [$driver getInst]
            set input_net [[$buffer findITerm A] getNet]
            lassign [$buffer getLocation] bx by
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend sinks [list $iterm $x $y [[$iterm getInst] getName]]
                }
            }
            set before [leaf_split_slews $net]
            lassign [split_sinks $sinks 2] first second
            # The half with the sink nearest the buffer keeps it
            set nearest ""
            foreach sink $sinks {
                set distance [expr {abs([lindex $sink 1] - $bx) + abs([lindex $sink 2] - $by)}]
                if {$nearest == "" || $distance < $nearest_distance} {
                    set nearest [lindex $sink 3]
                    set nearest_distance $distance
                }
            }
            if {[lsearch -index 3 -exact $first $nearest] < 0} {
                lassign [list $first $second] second first
            }
            set xs [lmap sink $second {lindex $sink 1}]
            set ys [lmap sink $second {lindex $sink 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set new_name "[$buffer getName]_split_$round"
            set new_buffer [odb::dbInst_create $block [$buffer getMaster] $new_name]
            set new_net [odb::dbNet_create $block "${name}_split_$round"]
            $new_net setSigType CLOCK
            [$new_buffer findITerm A] connect $input_net
            [$new_buffer findITerm Y] connect $new_net
            $new_buffer setLocation $x $y
            $new_buffer setPlacementStatus PLACED
            foreach sink $second {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            incr created
            global_connect
            estimate_parasitics -placement
            puts [format "Leaf split %s: %d sinks, worst slew %.1f ps at SS; %d stay, %d to %s at %.2f %.2f um; now %.1f and %.1f ps" \
                $name [llength $sinks] $before [llength $first] [llength $second] $new_name [expr {$x / $unit}] \
                [expr {$y / $unit}] [leaf_split_slews $net] [leaf_split_slews $new_net]]
        }
    }
    set left [leaf_split_candidates $limit]
    puts [format "Leaf split: %d new leaf buffers, %d leaves over %.0f ps at SS left" $created [llength $left] $limit]
    foreach name $left {
        puts [format "Leaf split: %s still at %.1f ps" $name [leaf_split_slews [$block findNet $name]]]
    }
}
