# Late core_clk leaves

# Run as openroad -exit -no_init flow/clock_trim.tcl with FLOW_VARS and DATABASE, a database with the trees built.
# Rewrites DATABASE in place.
#
# Timing repair after the tree adds buffers for wire length on the long trunk branches, and in the first full run
# with cloned gates it put one ahead of the five leaves at the north edge, which then arrived 50 to 60 ps after the
# median and held the latest port registers. Each leaf more than CLOCK_TRIM_PS after the median is moved up one level,
# past its parent buffer, as long as that brings it nearer the median and no sink of the tree later.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set limit [expr {[info exists ::env(CLOCK_TRIM_PS)] ? $::env(CLOCK_TRIM_PS) : 40.0}]

# Return the leaf nets below a net, through buffers and clock gates, with their sink pins
proc leaf_nets {net} {
    set leaves {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} {
            if {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        } elseif {[regexp {^(BUF|ICG)} [$master getName]] && ![string match u_dac/u_forward_* [$inst getName]]} {
            set output [$inst findITerm [expr {[regexp {^ICG} [$master getName]] ? "GCLK" : "Y"}]]
            if {[$output getNet] != "NULL"} {
                set leaves [concat $leaves [leaf_nets [$output getNet]]]
            }
        }
    }
    if {[llength $pins] > 0} {
        lappend leaves [list $net $pins]
    }
    return $leaves
}

# Return the mean arrival over a list of pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Return the sorted arrivals of every sink of the tree
proc tree_arrivals {leaves} {
    set arrivals {}
    foreach leaf $leaves {
        foreach pin [lindex $leaf 1] {
            lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
        }
    }
    return [lsort -real $arrivals]
}

# Find the median arrival and the leaves from the latest
set root [[[$block findInst u_core_clock_mux/u_and_or] findITerm Y] getNet]
set leaves [leaf_nets $root]
set arrivals [tree_arrivals $leaves]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clock_trim: %d leaves, %d sinks from %.1f to %.1f ps, median %.1f ps at SS" [llength $leaves] \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median]
# Move each late leaf past its parent buffer, in passes until none moves
set moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set ranked {}
    foreach leaf $leaves {
        lappend ranked [list [mean_arrival [lindex $leaf 1]] {*}$leaf]
    }
    set pass_moved 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry mean net pins
        if {$mean <= $median + $limit} {
            break
        }
        set driver [net_driver $net]
        if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set input [[$driver getInst] findITerm A]
        set parent_net [$input getNet]
        set parent [net_driver $parent_net]
        if {$parent == "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
            continue
        }
        set grand_net [[[$parent getInst] findITerm A] getNet]
        set latest [lindex [tree_arrivals $leaves] end]
        $input disconnect
        $input connect $grand_net
        estimate_parasitics -placement
        set new_mean [mean_arrival $pins]
        if {$new_mean < $mean - 5.0 && $new_mean >= $median - $limit && [lindex [tree_arrivals $leaves] end] <= $latest} {
            puts [format "clock_trim: %s from %.1f to %.1f ps, now on %s" [$net getName] $mean $new_mean \
                [$grand_net getName]]
            incr pass_moved
        } else {
            $input disconnect
            $input connect $parent_net
            estimate_parasitics -placement
            puts [format "clock_trim: %s left at %.1f ps (%.1f ps one level up)" [$net getName] $mean $new_mean]
        }
    }
    incr moved $pass_moved
    if {$pass_moved == 0} {
        break
    }
}

# Report the tree after the moves
set arrivals [tree_arrivals $leaves]
puts [format "clock_trim: %d leaves moved, sinks from %.1f to %.1f ps at SS" $moved [lindex $arrivals 0] \
    [lindex $arrivals end]]
write_db $::env(DATABASE)
