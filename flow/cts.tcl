# Before the clock tree

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Estimate clock wires on M6
# The platform's clock estimate of 51 ohm/um is that of the lowest layers. Global routing puts the trunk on M6 and M7
# (flow/pre_global_route.tcl); on the first build with scan chains in clock order, M6 put the mean core_clk arrival
# within 3 ps of its global routes at SS, where M5 put it 10 ps late (run record "Hold by endpoint class before
# detailed routing"). The tree stage's later steps and the reports estimate clock wires the same way.
set_wire_rc -clock -layer M6

# Unhook the SRAM clock pins
# The tree builder would give the macros a tree of their own with its own insertion delay, so their clock pins
# leave the net here and join the register tree's leaf nets after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
        utl::error FLW 941 "SRAM [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins"

# Unhook the dac_fclk forwarding path
# The tree builder would move its input, which is not a register clock pin, and cannot while it is don't-touch.
# It joins the DAC port flops' leaf net after the tree is built.
set forward_input [[$block findInst u_dac/u_forward_0] findITerm A]
[$forward_input getInst] setDoNotTouch 0
$forward_input disconnect
[$forward_input getInst] setDoNotTouch 1

# Split a list of {iterm x y name} sinks into a number of compact groups
# Each cut runs across the longer side of the group's bounding box, in proportion to the groups on either side.
proc split_sinks {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -dictionary -index 3 $sinks]]
    set first_count [expr {$count / 2}]
    set cut [expr {round(double([llength $sinks]) * $first_count / $count)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Clone each clock gate once per region of its registers
# One ICGx1 below the whole of a bin or tone unit (up to 2,502 registers over most of the die) puts four or five
# buffer levels below the gate, one level more than the ungated registers get, so the tree builder delays
# every other branch to match. A clone per region of at most CLOCK_GATE_SINKS registers, at the centre of its
# region, gives gated and ungated registers the same depth. Clones share the gate's clock, enable and test
# enable nets, so each gated clock is unchanged.
set gate_sinks [expr {[info exists ::env(CLOCK_GATE_SINKS)] ? $::env(CLOCK_GATE_SINKS) : 320}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
set gates [lsort -dictionary $gates]
foreach name $gates {
    set gate [$block findInst $name]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y [[$iterm getInst] getName]]
        }
    }
    set count [expr {max(1, int(ceil(double([llength $sinks]) / $gate_sinks)))}]
    set index 0
    foreach group [split_sinks $sinks $count] {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone_$index"]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin != "GCLK" && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
                    [$clone findITerm $pin] connect [$iterm getNet]
                }
            }
            set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $clone_net
            }
        }
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        puts [format "Clock gate %s at %.3f %.3f um for %d sinks" [$clone getName] [microns $x] [microns $y] \
            [llength $group]]
        incr index
    }
}
global_connect

# Put the core_clk scan clock mux at its pin, with the tree's root buffer beside it
# Global placement leaves the mux near the middle of the die, so the port's driver charges some 90 um of wire
# (46 ps and a 99 ps slew at the mux at SS) and the two-input AND-OR cell drives the wire to the tree's first
# buffer (a further 62 ps). The specification puts the mux at the pin; a BUFx24 beside it drives the wire to the
# tree instead. All three cells are held FIRM, so later legalization moves their neighbours and not them.
proc place_beside_pin {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
}
set clock_bterm [$block findBTerm core_clk]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set and_or [$block findInst u_core_clock_mux/u_and_or]
set inverter [$block findInst u_core_clock_mux/u_select_inverter]
set mux_output [[$and_or findITerm Y] getNet]
set root_input [odb::dbNet_create $block core_clock_root_input]
$root_input setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] core_clock_root]
[$and_or findITerm Y] disconnect
[$and_or findITerm Y] connect $root_input
[$root findITerm A] connect $root_input
[$root findITerm Y] connect $mux_output
place_beside_pin $and_or [expr {$pin_x - [[$and_or getMaster] getWidth] / 2}] [$core yMin]
place_beside_pin $inverter [expr {$pin_x + [[$and_or getMaster] getWidth]}] [$core yMin]
place_beside_pin $root [expr {$pin_x - [[$root getMaster] getWidth] / 2}] [expr {[$core yMin] + $row_height}]
global_connect
detailed_placement
foreach inst [list $and_or $inverter $root] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "Clock root cell %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}
