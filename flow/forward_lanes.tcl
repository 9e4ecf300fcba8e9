# DAC lanes against the forwarded clock

# Run as openroad -exit -no_init flow/forward_lanes.tcl with FLOW_VARS, DATABASE and TIMING_CORNER (slow or fast).
# One corner is loaded at a time, since with both loaded the forwarded clock's latency mixes them.
# With TABLE set, every pair of kit buffers for u_dac/u_forward_0 and u_forward_1 is also tried and the worst
# figures of each pair are written there for flow/forward_size.tcl.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(TIMING_CORNER)

# Load one corner
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
puts "forward_lanes: $corner corner, reading $::env(DATABASE)"
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
if {[info exists ::env(SPEF)]} {
    puts "forward_lanes: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    puts "forward_lanes: global routing parasitics, from the routes stored in the database, with pin access"
    source $::env(FLOW_DIR)/grt_parasitics.tcl
    global_route_parasitics
} else {
    puts "forward_lanes: placement estimate of the parasitics"
    estimate_parasitics -placement
}

set lanes {}
for {set bit 0} {$bit < 28} {incr bit} {
    lappend lanes "dac_data\[$bit\]"
}
lappend lanes dac_valid

# Return each lane's edge against dac_fclk at the pins, early and late, with its setup and hold slack.
# The edges follow from the slacks and the specification's window after uncertainty, 32 ps early to 10 ps late,
# so they carry the SDC's derates and clock reconvergence credit as sign-off does.
set window_early -32.0
set window_late 10.0
proc lane_figures {} {
    set figures {}
    foreach lane $::lanes {
        set port [get_ports $lane]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        lappend figures [list $lane [expr {$::window_early + $hold}] [expr {$::window_late - $setup}] $setup $hold]
    }
    return $figures
}

# Return the worst of a set of lane figures: earliest, latest, setup slack, hold slack
proc worst_figures {figures} {
    set early [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 1}]]
    set late [tcl::mathfunc::max {*}[lmap entry $figures {lindex $entry 2}]]
    set setup [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 3}]]
    set hold [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 4}]]
    return [list $early $late $setup $hold]
}

# Report the lanes as built
set first [get_cells u_dac/u_forward_0]
set second [get_cells u_dac/u_forward_1]
set first_master [get_name [get_property $first liberty_cell]]
set second_master [get_name [get_property $second liberty_cell]]
puts "forward_lanes: forwarding path $first_master, $second_master"
puts [format "%-14s %10s %10s %10s %10s" lane early_ps late_ps setup_ps hold_ps]
set figures [lane_figures]
foreach entry $figures {
    puts [format "%-14s %10.1f %10.1f %10.1f %10.1f" {*}$entry]
}
lassign [worst_figures $figures] early late setup hold
puts [format "forward_lanes: %s worst edge %.1f to %.1f ps, setup slack %.1f ps, hold slack %.1f ps" \
    $corner $early $late $setup $hold]

# Re-create dac_fclk and its lane constraints as flow/flow.sdc gives them, so that the timer takes the forwarded
# clock's latency through the forwarding path as it stands
proc regenerate_forwarded_clock {} {
    delete_generated_clock [get_clocks dac_fclk]
    create_generated_clock -name dac_fclk -source [get_ports core_clk] -divide_by 1 [get_ports dac_fclk]
    set_propagated_clock [get_clocks dac_fclk]
    set_clock_uncertainty -setup 30 [get_clocks dac_fclk]
    set_clock_uncertainty -hold 8 [get_clocks dac_fclk]
    set outputs [get_ports {dac_data[*] dac_valid}]
    set_output_delay -clock dac_fclk -max -40 $outputs
    set_output_delay -clock dac_fclk -min 40 $outputs
    set_multicycle_path 0 -setup -to $outputs
    set_multicycle_path -1 -hold -to $outputs
}

# Try every pair of forwarding buffers
# A cell swap leaves the forwarded clock's latency stale in the timer, while the arrivals along the forwarding
# path follow it. Each pair is therefore judged by how far it moves the clock at the port's driver from the path as
# built, which moves every lane's edge and slack by the same amount.
if {[info exists ::env(TABLE)]} {
    foreach name {u_dac/u_forward_0 u_dac/u_forward_1} {
        [[ord::get_db_block] findInst $name] setDoNotTouch 0
    }
    set port_driver [net_driver [[[ord::get_db_block] findBTerm dac_fclk] getNet]]
    set clock_pin [get_pins "[[$port_driver getInst] getName]/[[$port_driver getMTerm] getName]"]
    set base_late [get_property $clock_pin arrival_max_rise]
    set base_early [get_property $clock_pin arrival_min_rise]
    set first_choices {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    set second_choices {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    set rows {}
    foreach first_cell $first_choices {
        foreach first_flavour {L SL} {
            replace_cell $first [get_lib_cells ${first_cell}_ASAP7_75t_$first_flavour]
            foreach second_cell $second_choices {
                foreach second_flavour {L SL} {
                    replace_cell $second [get_lib_cells ${second_cell}_ASAP7_75t_$second_flavour]
                    set late_shift [expr {[get_property $clock_pin arrival_max_rise] - $base_late}]
                    set early_shift [expr {[get_property $clock_pin arrival_min_rise] - $base_early}]
                    lappend rows [list ${first_cell}_ASAP7_75t_$first_flavour ${second_cell}_ASAP7_75t_$second_flavour \
                        [expr {$early - $late_shift}] [expr {$late - $early_shift}] \
                        [expr {$setup + $early_shift}] [expr {$hold - $late_shift}]]
                }
            }
        }
    }
    replace_cell $first [get_lib_cells $first_master]
    replace_cell $second [get_lib_cells $second_master]
    set out [open $::env(TABLE) w]
    puts $out "# Generated by flow/forward_lanes.tcl, $corner corner: first second early_ps late_ps setup_ps hold_ps"
    foreach row $rows {
        puts $out $row
    }
    close $out
    puts "forward_lanes: tried [llength $rows] pairs, wrote $::env(TABLE)"
}

# Time the listed pairs exactly
# The table above predicts each pair from the clock's arrival at the port's driver, which leaves out the change of
# the wire delay from the driver to the dac_fclk pin; the prediction can be a few ps off. With TRY_PAIRS naming a
# file of pairs, each pair is swapped in and dac_fclk is re-created with its constraints, which makes the timer
# propagate the forwarded clock again (about 12 s a pair at 120,000 cells), and its worst figures go to EXACT_TABLE.
# The re-created clock must first give the SDC's own figures on the pair as built.
if {[info exists ::env(TRY_PAIRS)]} {
    foreach name {u_dac/u_forward_0 u_dac/u_forward_1} {
        [[ord::get_db_block] findInst $name] setDoNotTouch 0
    }
    regenerate_forwarded_clock
    set check [worst_figures [lane_figures]]
    foreach a [list $early $late $setup $hold] b $check {
        if {abs($a - $b) > 0.01} {
            utl::error FLW 947 "the re-created dac_fclk gives [format %.2f $b] ps where the SDC gives [format %.2f $a] ps"
        }
    }
    set in [open $::env(TRY_PAIRS) r]
    set pairs {}
    foreach line [split [read $in] "\n"] {
        if {$line != "" && [string index $line 0] != "#"} {
            lappend pairs [lrange $line 0 1]
        }
    }
    close $in
    if {[llength $pairs] == 0} {
        utl::error FLW 948 "no pairs in $::env(TRY_PAIRS)"
    }
    set out [open $::env(EXACT_TABLE) w]
    puts $out "# Generated by flow/forward_lanes.tcl, $corner corner, timed with dac_fclk re-created: first second early_ps late_ps setup_ps hold_ps"
    foreach pair $pairs {
        lassign $pair first_cell second_cell
        replace_cell $first [get_lib_cells $first_cell]
        replace_cell $second [get_lib_cells $second_cell]
        regenerate_forwarded_clock
        set row [concat $pair [worst_figures [lane_figures]]]
        puts $out $row
        puts [format "forward_lanes: %s %s timed: edge %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" {*}$row]
    }
    close $out
    replace_cell $first [get_lib_cells $first_master]
    replace_cell $second [get_lib_cells $second_master]
    puts "forward_lanes: timed [llength $pairs] pairs, wrote $::env(EXACT_TABLE)"
}
