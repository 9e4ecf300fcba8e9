# After the clock tree

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Test whether an instance terminal is a register's or a macro's clock pin
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] == "clk"}]
    }
    return [expr {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] == "CLK"}]
}

# Return the nets of a clock tree below a net, through the tree's buffers and, if asked, its clock gates
proc tree_nets {root through_gates} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match u_dac/u_forward_* [$inst getName]]} {
                continue
            }
            if {[regexp {^BUF} $master] || ($through_gates && [regexp {^ICG} $master])} {
                set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] != "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Return the number of register clock pins on a net
proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[register_clock_pin $iterm]} {
            incr count
        }
    }
    return $count
}

# Return the mean arrival at SS of the register clock pins on a list of nets
proc mean_register_arrival {nets} {
    set total 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[register_clock_pin $iterm]} {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$total / $count}]
}

# Take out the register tree's delay buffers that make its registers later than the gated ones
# The tree builder balances the ungated register tree against the clock gates' trees with a chain of delay
# buffers, and in the trial tree left the ungated registers 22 ps later on average than the gated ones. These
# are the port registers, which must lie within 50 ps of the mean arrival. Each buffer of the chain nearest the
# register tree is removed while that brings the two means closer.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
set core_root [[[$block findInst u_core_clock_mux/u_and_or] findITerm Y] getNet]
set ungated_nets [tree_nets $core_root 0]
set gated_leaves {}
foreach net [tree_nets $core_root 1] {
    if {[register_loads $net] > 0 && [lsearch -exact $ungated_nets $net] < 0} {
        lappend gated_leaves $net
    }
}
while {1} {
    set leaves {}
    foreach net [tree_nets $core_root 0] {
        if {[register_loads $net] > 0} {
            lappend leaves $net
        }
    }
    set ungated_mean [mean_register_arrival $leaves]
    set gated_mean [mean_register_arrival $gated_leaves]
    puts [format "core_clk registers, ungated mean %.1f ps, gated mean %.1f ps at SS" $ungated_mean $gated_mean]
    set driver [net_driver [lindex $leaves 0]]
    set chain_buffer "NULL"
    while {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]] && [llength [[$driver getNet] getITerms]] == 2} {
            set chain_buffer $inst
            break
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
    }
    if {$chain_buffer == "NULL"} {
        break
    }
    set input_net [[$chain_buffer findITerm A] getNet]
    set output_net [[$chain_buffer findITerm Y] getNet]
    set before [get_property [get_pins "[$chain_buffer getName]/Y"] arrival_max_rise]
    set step [expr {$before - [get_property [get_pins "[$chain_buffer getName]/A"] arrival_max_rise]}]
    if {$ungated_mean - $gated_mean < $step / 2} {
        break
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] != $chain_buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    puts [format "Removed %s (%.1f ps) from the register tree's delay chain" [$chain_buffer getName] $step]
    odb::dbInst_destroy $chain_buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
}

# Find the levels of the ungated core_clk tree above its leaves, up to the clock mux
set leaves {}
foreach net [tree_nets $core_root 0] {
    if {[register_loads $net] > 0} {
        lappend leaves $net
    }
}

# Return the nets one level above a set of tree nets, in the order of their names
# The list is ordered by name, not by object handle: a handle spells the object's memory address, so an order by
# handle changed from one machine to another and, with it, which of two equally near nets a branch joined.
proc nets_above {nets} {
    set block [ord::get_db_block]
    set above {}
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            lappend above [[[[$driver getInst] findITerm A] getNet] getName]
        }
    }
    return [lmap name [lsort -dictionary -unique $above] {$block findNet $name}]
}
set levels {}
set level [nets_above $leaves]
while {[llength $level] > 0} {
    lappend levels $level
    set level [nets_above $level]
}
puts "core_clk has [llength $leaves] ungated leaf nets and [llength $levels] levels above them"

# Return the net among several whose nearest pin lies closest to a point
proc nearest_net {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best == "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Add a clock buffer at a point and return it, with its output on a net of its own
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Build the SRAM clock branches
# Few ungated registers stand near the SRAM field, so a leaf net would reach the macros only over long wires.
# The field gets a driver of its own and a buffer in each column's pin channel, and each program bank, in the
# north strip, a buffer of its own. Where each branch joins the register tree is chosen once the tree is timed.
set branches {}
set columns [dict create]
foreach entry $::sram_clock_pins {
    set macro [$block findInst [lindex $entry 0]]
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set channel_x [expr {[[$macro getBBox] xMin] - [dbu 2.0]}]
    if {[[$macro getMaster] getName] == $::field_master} {
        dict lappend columns $channel_x [list $pin $pin_y]
    } else {
        set buffer [clock_buffer "[$macro getName]_clock" BUFx4_ASAP7_75t_L $channel_x $pin_y]
        $pin connect [[$buffer findITerm Y] getNet]
        lappend branches [list $buffer [list [$macro getName]]]
    }
}
lassign [field_box] field_x1 field_y1 field_x2 field_y2
set driver_x [expr {[tcl::mathfunc::min {*}[dict keys $columns]] - [dbu 2.0]}]
set driver_y [expr {($field_y1 + $field_y2) / 2}]
set field_driver [clock_buffer sram_field_clock BUFx24_ASAP7_75t_L $driver_x $driver_y]
set field_macros {}
set index 0
dict for {channel_x pins} $columns {
    set ys [lmap entry $pins {lindex $entry 1}]
    set column_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set column_buffer [clock_buffer "sram_column_clock_$index" BUFx8_ASAP7_75t_L $channel_x $column_y]
    [$column_buffer findITerm A] connect [[$field_driver findITerm Y] getNet]
    foreach entry $pins {
        [lindex $entry 0] connect [[$column_buffer findITerm Y] getNet]
        lappend field_macros [[[lindex $entry 0] getInst] getName]
    }
    incr index
}
lappend branches [list $field_driver $field_macros]
foreach branch $branches {
    lassign $branch buffer macros
    [$buffer findITerm A] connect [nearest_net [lindex $levels 0] {*}[$buffer getLocation]]
}
global_connect

# Put the DAC port flops and the dac_fclk forwarding path on one leaf net
# Take the leaf net that already clocks most of the port flops, so that the common clock path cancels between
# each lane and the forwarded clock.
set dac_flops {}
set leaf_counts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_dac/dac_(data|valid)} [$inst getName]] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend dac_flops $inst
        dict incr leaf_counts [[[$inst findITerm CLK] getNet] getName]
    }
}
if {[llength $dac_flops] != 29} {
    utl::error FLW 942 "expected 29 DAC port flops, found [llength $dac_flops]"
}
set dac_leaf ""
dict for {name count} $leaf_counts {
    if {$dac_leaf == "" || $count > [dict get $leaf_counts $dac_leaf]} {
        set dac_leaf $name
    }
}
puts "DAC port flops were on [dict size $leaf_counts] leaf nets: $leaf_counts"
set dac_leaf_net [$block findNet $dac_leaf]
foreach inst $dac_flops {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] != $dac_leaf_net} {
        $pin disconnect
        $pin connect $dac_leaf_net
    }
}
set forward_input [[$block findInst u_dac/u_forward_0] findITerm A]
[$forward_input getInst] setDoNotTouch 0
$forward_input connect $dac_leaf_net
[$forward_input getInst] setDoNotTouch 1

# Keep the DAC leaf to the DAC port flops and the forwarding path
# Any other register that the tree builder put on that leaf moves to the nearest other core_clk leaf, so that the
# forwarded clock and the lanes see the same leaf load in every build. On the first release 1.2 build the leaf also
# held ten spare flops spread over 80 um of the die's south strip, and the DAC lanes came out about 16 ps earlier
# against dac_fclk at global route than in release 1.1 (run record "Release 1.2", section Working build).
set other_leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_core_clock_regs [$net getName]] && $net != $dac_leaf_net} {
        lappend other_leaves $net
    }
}
set moved_off 0
foreach iterm [$dac_leaf_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $dac_flops $inst] >= 0 || [$inst getName] eq "u_dac/u_forward_0"} {
        continue
    }
    set target [nearest_net $other_leaves {*}[$inst getLocation]]
    if {$target == ""} {
        utl::error FLW 945 "no other core_clk leaf for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $target
    puts "DAC leaf: [$inst getName] moved to [$target getName]"
    incr moved_off
}
puts "DAC port flops and u_dac/u_forward_0 on $dac_leaf, [llength [$dac_leaf_net getITerms]] pins, $moved_off other\
    registers moved off"

# Centre the DAC leaf buffer on its sinks
# The tree builder left it at one end of the port flops: on the fourth release 1.2 build the routed leaf reached
# dac_data[24]'s flop after 4.8 ps, dac_data[0]'s after 12.4 ps and u_forward_0 after 13.4 ps, and the lanes spread
# wider than their window at SS. The centre of the sinks' box halves the longest branch; detailed placement legalizes it.
set leaf_driver "NULL"
set xs {}
set ys {}
foreach iterm [$dac_leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {$leaf_driver == "NULL"} {
    utl::error FLW 946 "the DAC leaf $dac_leaf has no driver"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
lassign [$leaf_driver getLocation] old_x old_y
$leaf_driver setLocation $centre_x $centre_y
$leaf_driver setPlacementStatus PLACED
set unit [expr {double([$block getDbUnitsPerMicron])}]
puts [format "DAC leaf: driver %s moved from (%.2f, %.2f) to the sinks' centre (%.2f, %.2f) um" [$leaf_driver getName] \
    [expr {$old_x / $unit}] [expr {$old_y / $unit}] [expr {$centre_x / $unit}] [expr {$centre_y / $unit}]]

# Give every DAC lane the same output buffer and keep the lanes as they are
# Placement repair sized 23 of the 29 output buffers to BUFx6f and left six at BUFx2, about 17 ps apart at SS,
# which is wider than the window leaves for one forwarding path. Each lane, from its port flop to its pin, is
# matched against the forwarding path by flow/forward_size.tcl, so timing repair must not buffer or resize it.
# The port flops are kept only after this stage's repair, because the scan chains pass through them and their
# scan inputs may still need hold buffers.
set dac_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set kept 0
foreach inst $dac_flops {
    set net [[$inst findITerm QN] getNet]
    set last "NULL"
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm Y]
            if {![$iterm isOutputSignal] && $output != "NULL"} {
                set last [$iterm getInst]
                $last setDoNotTouch 1
                set next [$output getNet]
                $next setDoNotTouch 1
            }
        }
        set net $next
    }
    if {$net != "NULL"} {
        $net setDoNotTouch 1
        incr kept
    }
    if {$last == "NULL" || ![regexp {^BUF} [[$last getMaster] getName]]} {
        utl::error FLW 944 "DAC lane of [$inst getName] ends in no output buffer"
    }
    if {[$last getMaster] != $dac_buffer} {
        $last setDoNotTouch 0
        $last swapMaster $dac_buffer
        $last setDoNotTouch 1
    }
}
if {$kept != 29} {
    utl::error FLW 943 "traced $kept of 29 DAC lanes to their pins"
}
set net [[[$block findInst u_dac/u_forward_0] findITerm Y] getNet]
while {$net != "NULL"} {
    $net setDoNotTouch 1
    set next "NULL"
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {![$iterm isOutputSignal] && $output != "NULL"} {
            [$iterm getInst] setDoNotTouch 1
            set next [$output getNet]
        }
    }
    set net $next
}

# Time the built tree
estimate_parasitics -placement

# Split the leaves whose far sinks see too slow a clock edge
source $::env(FLOW_DIR)/leaf_split.tcl
leaf_split

# Find the median arrival of the core_clk registers at SS
set register_arrivals {}
foreach net $leaves {
    foreach iterm [$net getITerms] {
        if {[register_clock_pin $iterm]} {
            lappend register_arrivals [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
        }
    }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "core_clk registers from %.1f to %.1f ps, median %.1f ps" \
    [lindex $register_arrivals 0] [lindex $register_arrivals end] $median]

# Join each SRAM branch to the level of the register tree that brings its macros nearest the median
foreach branch $branches {
    lassign $branch buffer macros
    set input [$buffer findITerm A]
    set best ""
    set best_error 0
    foreach level $levels {
        set net [nearest_net $level {*}[$buffer getLocation]]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrivals [lmap name $macros {get_property [get_pins "$name/clk"] arrival_max_rise}]
        set mean [expr {[tcl::mathfunc::max {*}$arrivals] / 2.0 + [tcl::mathfunc::min {*}$arrivals] / 2.0}]
        set error [expr {abs($mean - $median)}]
        puts [format "SRAM branch %s on %s: %.1f to %.1f ps" [$buffer getName] [$net getName] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        if {$best == "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $input disconnect
    $input connect $best
    puts "SRAM branch [$buffer getName] joins [$best getName]"
}
estimate_parasitics -placement

# Give the DFE port flops leaf buffers of their own, at the median arrival
# The DFE port flops stand along the north edge, on the leaves below the long level-one net to the north, and came
# out some 70 ps after the mean core_clk arrival at FF on the tree of release 1.0. The input budget counts from the
# mean, so hold at the transmit flops then took 9 to 12 hold buffers a lane (about 230 ps at SS), which in turn left
# the thinnest func setup margin of the block on the same paths. Here the port flops are split into groups of at
# most DFE_PORT_GROUP_SINKS along the edge, each group gets a leaf buffer at its centre, and each buffer joins the
# level of the tree that brings its flops nearest the median arrival.
set dfe_group_sinks [expr {[info exists ::env(DFE_PORT_GROUP_SINKS)] ? $::env(DFE_PORT_GROUP_SINKS) : 20}]
set dfe_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_dfe/(transmit_word|dfe_rx_data|dfe_rx_valid)} [$inst getName]] &&
            [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend dfe_sinks [list [$inst findITerm CLK] $x $y [$inst getName]]
    }
}
if {[llength $dfe_sinks] != 58} {
    utl::error FLW 945 "expected 58 DFE port flops, found [llength $dfe_sinks]"
}
set dfe_old_leaves {}
set dfe_groups [split_sinks $dfe_sinks [expr {int(ceil(double([llength $dfe_sinks]) / $dfe_group_sinks))}]]
set index 0
foreach group $dfe_groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer [clock_buffer "dfe_port_clock_$index" BUFx16f_ASAP7_75t_SL $x $y]
    set leaf_net [[$buffer findITerm Y] getNet]
    foreach sink $group {
        set pin [lindex $sink 0]
        lappend dfe_old_leaves [[$pin getNet] getName]
        $pin disconnect
        $pin connect $leaf_net
    }
    set pins [lmap sink $group {format "%s/CLK" [lindex $sink 3]}]
    set input [$buffer findITerm A]
    set best ""
    set best_error 0
    foreach level $levels {
        set net [nearest_net $level $x $y]
        # Only levels whose driver lies at least one buffer ahead of the median are worth a trial
        set driver [net_driver $net]
        set driver_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
            arrival_max_rise]
        if {$driver_arrival > $median - 10.0 || $driver_arrival < $median - 150.0} {
            continue
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
        set mean [expr {[tcl::mathfunc::max {*}$arrivals] / 2.0 + [tcl::mathfunc::min {*}$arrivals] / 2.0}]
        set error [expr {abs($mean - $median)}]
        puts [format "DFE port leaf %s on %s: %.1f to %.1f ps" [$buffer getName] [$net getName] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        if {$best == "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best == ""} {
        utl::error FLW 946 "no tree level within reach of the median for [$buffer getName]"
    }
    $input disconnect
    $input connect $best
    puts [format "DFE port leaf %s joins %s with %d flops" [$buffer getName] [$best getName] [llength $group]]
    incr index
}

# Remove leaf buffers that the DFE port flops leave without loads
foreach name [lsort -dictionary -unique $dfe_old_leaves] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > 1 || $driver == "NULL"} {
        continue
    }
    set inst [$driver getInst]
    puts "Removed leaf buffer [$inst getName], which drove DFE port flops alone"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect
estimate_parasitics -placement

# Reorder the scan chains by leaf arrival (SCAN_REORDER=1, the flow's setting)
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) == 1} {
    source $::env(FLOW_DIR)/scan_reorder.tcl
    estimate_parasitics -placement
}

# Repair setup and hold with propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach inst $dac_flops {
    $inst setDoNotTouch 1
}

# Give the trunk a double-spacing rule at the layers' own width
# Every routing layer of the kit is rect-only, and double-width trunk wires could not meet that rule where they join a
# via or a pin: detailed routing on a double-width rule still had 307 markers after 15 passes, 298 of them on the
# trunk (run record "Detailed route"). Global routing narrowed a double-width rule to double spacing until the
# estimate of the tree stage's later steps was found to halve the trunk's resistance for the width that the routes
# never had (run record "Hold by endpoint class before detailed routing"), so the rule is made narrow here.
# Trunk nets are the tree nets that drive only buffers and clock gates; the leaf nets keep the default rule.
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_count 0
foreach mux {u_core_clock_mux u_adc_clock_mux u_hclk_mux} {
    set root [[[$block findInst $mux/u_and_or] findITerm Y] getNet]
    foreach net [tree_nets $root 1] {
        if {[register_loads $net] == 0} {
            $net setNonDefaultRule $trunk_rule
            incr trunk_count
        }
    }
}
puts "Clock trunk rule on $trunk_count nets"
