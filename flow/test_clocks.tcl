# Test-mode net, scan port buffers and shift clock branches

# Run as openroad -exit -no_init flow/test_clocks.tcl with FLOW_VARS and DATABASE, a database with the trees
# built and the ADC branch in place. Rewrites DATABASE in place.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Add a buffer at a point, clamped into the core, with its output on a new net
proc add_buffer {name master x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $output
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Return the centre of a port's first pin
proc port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive a net from another through repeaters no more than a span apart along the straight line between them
proc repeat_towards {source_net target_buffer span master prefix} {
    set driver [net_driver $source_net]
    lassign [[$driver getInst] getLocation] x1 y1
    lassign [$target_buffer getLocation] x2 y2
    set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set hops [expr {int(ceil(double($distance) / $span))}]
    set net $source_net
    for {set hop 1} {$hop < $hops} {incr hop} {
        set fraction [expr {double($hop) / $hops}]
        set repeater [add_buffer "${prefix}_$hop" $master [expr {round($x1 + ($x2 - $x1) * $fraction)}] \
            [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
    }
    [$target_buffer findITerm A] connect $net
}

# Buffer the test_mode net
# The port sits on the north edge and the clock muxes it selects stand at their clock pins on the south and west
# edges, so the port's driver alone gave 0.48 ns of slew at SS. A port buffer drives one branch per mux, each
# with repeaters every 60 um and a buffer beside the mux's two test_mode pins.
set span [dbu 60.0]
set test_mode_port [$block findBTerm test_mode]
set test_mode_net [$test_mode_port getNet]
set mux_pins [dict create]
foreach iterm [$test_mode_net getITerms] {
    dict lappend mux_pins [lindex [split [[$iterm getInst] getName] /] 0] $iterm
}
lassign [port_point $test_mode_port] port_x port_y
set port_buffer [add_buffer test_mode_port_buffer BUFx4_ASAP7_75t_L $port_x $port_y]
[$port_buffer findITerm A] connect $test_mode_net
set branch_root [[$port_buffer findITerm Y] getNet]
dict for {mux iterms} $mux_pins {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set leaf [add_buffer "test_mode_${mux}" BUFx4_ASAP7_75t_L \
        [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 + $row_height}]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
    }
    repeat_towards $branch_root $leaf $span BUFx4_ASAP7_75t_L "test_mode_${mux}_repeater"
    puts [format "test_clocks: test_mode branch to %s, %d pins" $mux [llength $iterms]]
}

# Buffer the scan ports that the chains reach directly
# The scan stitch joins the new scan ports to flops and logic after the flow has buffered its ports.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    lassign [port_point $bterm] x y
    set buffer_name "port_buffer_[string map {[ _ ] {}} $name]"
    if {[$bterm getIoType] == "INPUT"} {
        if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            continue
        }
        set buffer [add_buffer $buffer_name BUFx2_ASAP7_75t_L $x $y]
        set loads [[$buffer findITerm Y] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $loads
        }
        [$buffer findITerm A] connect $net
    } else {
        set driver [net_driver $net]
        if {[llength $iterms] == 1 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer [add_buffer $buffer_name BUFx2_ASAP7_75t_L $x $y]
        [$buffer findITerm A] connect $net
        $bterm connect [[$buffer findITerm Y] getNet]
        if {[$net getName] == $name} {
            $net rename "[string map {[ _ ] {}} $name]_internal"
        }
    }
    puts "test_clocks: port buffer on $name"
    incr port_buffers
}
puts "test_clocks: $port_buffers scan ports buffered"
global_connect
detailed_placement

# Time shift mode at SS
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
estimate_parasitics -placement

# Return the clock pins of the registers and macros below a clock mux, through buffers and clock gates
proc tree_sinks {mux} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst $mux/u_and_or] findITerm Y] getNet]]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} {
                if {[[$iterm getMTerm] getName] in {CLK clk}} {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            } elseif {[regexp {^(BUF|ICG)} [$master getName]] && ![string match u_dac/u_forward_* [$inst getName]]} {
                set output [$inst findITerm [expr {[regexp {^ICG} [$master getName]] ? "GCLK" : "Y"}]]
                if {[$output getNet] != "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Return the mean scan_clk arrival over the clock pins that the timer reaches
# The shift constraints time every register, the gated ones included.
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    puts [format "test_clocks: %d of %d clock pins timed from scan_clk" $count [llength $pins]]
    return [expr {$total / $count}]
}

# Return the scan clock input pin of a clock mux
proc scan_clock_pin {mux} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_clk] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] == "$mux/u_and_or"} {
                return $iterm
            }
            if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    utl::error FLW 961 "no scan_clk path to $mux"
}

# Buffer the scan clock to each clock mux
# The scan_clk port sits at the north-west corner, and its input buffer alone drove the wire to all three muxes,
# some 300 um to the core_clk mux at the south pins.
foreach mux {u_core_clock_mux u_hclk_mux u_adc_clock_mux} {
    set pin [scan_clock_pin $mux]
    set source_net [$pin getNet]
    lassign [[$pin getInst] getLocation] x y
    set leaf [add_buffer "scan_clock_${mux}" BUFx4_ASAP7_75t_L $x [expr {$y + $row_height}]]
    $pin disconnect
    $pin connect [[$leaf findITerm Y] getNet]
    [[$leaf findITerm Y] getNet] setSigType CLOCK
    repeat_towards $source_net $leaf $span BUFx4_ASAP7_75t_L "scan_clock_${mux}_repeater"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay the short trees' scan clock branches to the core_clk tree's mean arrival
# In shift mode scan_clk drives all three trees, and the core_clk tree is some 250 ps longer than the hclk tree,
# so every path from hclk or adc_fclk registers into core_clk registers missed hold while shifting. A chain of
# buffers on the scan clock input of the shorter trees' muxes puts their mean arrival within half a buffer of
# the core_clk tree's. It lies on no path in functional mode.
set chains [dict create]
set core_sinks [tree_sinks u_core_clock_mux]
set target [mean_arrival $core_sinks]
puts [format "test_clocks: core_clk tree from scan_clk, %d sinks, mean %.1f ps at SS" [llength $core_sinks] $target]
foreach mux {u_hclk_mux u_adc_clock_mux} {
    set sinks [tree_sinks $mux]
    set mean [mean_arrival $sinks]
    puts [format "test_clocks: %s tree from scan_clk, %d sinks, mean %.1f ps at SS" $mux [llength $sinks] $mean]
    set pin [scan_clock_pin $mux]
    lassign [[$pin getInst] getLocation] x y
    set stages 0
    set batch 1
    while {1} {
        for {set count 0} {$count < $batch} {incr count} {
            set net [$pin getNet]
            set stage [add_buffer "${mux}_shift_delay_$stages" BUFx2_ASAP7_75t_L $x [expr {$y + $row_height}]]
            $pin disconnect
            [$stage findITerm A] connect $net
            $pin connect [[$stage findITerm Y] getNet]
            incr stages
        }
        estimate_parasitics -placement
        set previous $mean
        set mean [mean_arrival $sinks]
        set step [expr {($mean - $previous) / $batch}]
        puts [format "test_clocks: %s behind %d delay buffers, mean %.1f ps" $mux $stages $mean]
        if {$mean + $step / 2 >= $target || $stages >= 60} {
            break
        }
        set batch [expr {$step > 1.0 ? max(1, int(($target - $mean) / $step) - 1) : 1}]
    }
    if {$mean + $step / 2 < $target} {
        utl::error FLW 962 "$mux still [format %.1f [expr {$target - $mean}]] ps early after $stages stages"
    }
    puts [format "test_clocks: %s behind %d delay buffers, mean %.1f ps at SS" $mux $stages $mean]
    dict set chains $mux [list $pin $stages]
}

# Bring the ADC lane flops to the scan_clk mean
# In shift mode the ADC pins are timed from the mean scan_clk arrival over every register with no minimum delay, and
# the 29 lane flops, matched and don't-touch with their lanes, take no hold buffer. Stages come off the end of the ADC
# mux's delay chain while the lane flops are less than ADC_LANE_SHIFT_MARGIN_PS (15) ahead of the mean of every
# register at this estimate; the ADC tree is then that much earlier than the core_clk tree in shift mode, which the
# shift-mode hold repair covers on the crossings between them. On the working run of run record "Closure before
# detailed routing" the lane flops were 76 ps ahead here and no stage came off; flow/eco.tcl judges them again on the
# extracted layout.
set lane_margin [expr {[info exists ::env(ADC_LANE_SHIFT_MARGIN_PS)] ? $::env(ADC_LANE_SHIFT_MARGIN_PS) : 15.0}]
set lane_pins {}
foreach pin [tree_sinks u_adc_clock_mux] {
    if {[string match u_adc/word* $pin]} {
        lappend lane_pins $pin
    }
}
if {[llength $lane_pins] != 29} {
    utl::error FLW 963 "expected 29 ADC lane flops below u_adc_clock_mux, found [llength $lane_pins]"
}
set all_sinks [concat $core_sinks [tree_sinks u_hclk_mux] [tree_sinks u_adc_clock_mux]]
lassign [dict get $chains u_adc_clock_mux] pin stages
while {1} {
    set all_mean [mean_arrival $all_sinks]
    set lane_mean [mean_arrival $lane_pins]
    puts [format "test_clocks: ADC lane flops at %.1f ps, mean of every register %.1f ps at SS" $lane_mean $all_mean]
    if {$lane_mean <= $all_mean - $lane_margin || $stages == 0} {
        break
    }
    incr stages -1
    set stage [$block findInst "u_adc_clock_mux_shift_delay_$stages"]
    set input_net [[$stage findITerm A] getNet]
    set output_net [[$stage findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output_net
    $pin connect $input_net
    estimate_parasitics -placement
    puts "test_clocks: u_adc_clock_mux_shift_delay_$stages removed"
}
puts [format "test_clocks: u_adc_clock_mux behind %d delay buffers, ADC lane flops %.1f ps before the mean" \
    $stages [expr {$all_mean - $lane_mean}]]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -min
write_db $::env(DATABASE)
