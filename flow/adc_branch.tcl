# Local adc_fclk branch

# Run as openroad -exit -no_init flow/adc_branch.tcl with FLOW_VARS and DATABASE, a database with the trees
# built. Rewrites DATABASE in place.
#
# Each ADC lane's data delay from pin to flop must match that flop's adc_fclk insertion delay within 40 ps. The
# lanes have one input buffer each (about 25 ps at SS), while the tree builder put the 29 lane flops on a leaf of
# the full adc_fclk tree at about 170 ps. The scan clock mux therefore stands at the adc_fclk pin and drives the
# lane flops through one buffer of their own, besides the root of the tree for the other adc_fclk registers.

source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/setup.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the lane flops
set lane_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_adc/word} [$inst getName]] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend lane_flops $inst
    }
}
if {[llength $lane_flops] != 29} {
    utl::error FLW 951 "expected 29 ADC lane flops, found [llength $lane_flops]"
}

# Move the mux to the pin
set pin_box [[lindex [[$block findBTerm adc_fclk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set and_or [$block findInst u_adc_clock_mux/u_and_or]
$and_or setLocation [expr {$pin_x - [[$and_or getMaster] getWidth] / 2}] [$core yMin]

# Buffer the wire to the tree's root
# The mux would otherwise drive some 55 um of wire to the tree's first buffer, and the lane branch would see its
# slew (115 ps of lane flop insertion at SS in a trial).
set tree_net [[$and_or findITerm Y] getNet]
set mux_output [odb::dbNet_create $block adc_clock_root_input]
$mux_output setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] adc_clock_root]
[$and_or findITerm Y] disconnect
[$and_or findITerm Y] connect $mux_output
[$root findITerm A] connect $mux_output
[$root findITerm Y] connect $tree_net
$root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] \
    [expr {[$core yMin] + [[$and_or getMaster] getHeight]}]
$root setPlacementStatus PLACED

# Drive the lane flops from one buffer at their centre
set xs {}
set ys {}
set old_leaves {}
foreach inst $lane_flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend old_leaves [[$inst findITerm CLK] getNet]
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] adc_lane_clock]
set branch_net [odb::dbNet_create $block adc_lane_clock]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $mux_output
[$branch findITerm Y] connect $branch_net
$branch setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {[tcl::mathfunc::max {*}$ys] + [[$and_or getMaster] getHeight]}]
$branch setPlacementStatus PLACED
foreach inst $lane_flops {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $branch_net
}
# The old leaf nets in the order of their names, not of their handles, which spell memory addresses
set old_leaves [lmap name [lsort -dictionary -unique [lmap net $old_leaves {$net getName}]] {$block findNet $name}]
puts "adc_branch: 29 lane flops moved to adc_lane_clock from [llength $old_leaves] leaf net(s)"

# Remove leaf buffers left without loads
foreach net $old_leaves {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 0} {
        puts "adc_branch: [$net getName] keeps $loads loads"
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
    }
    puts "adc_branch: removing [$buffer getName], which drove only lane flops"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Legalize with the mux and the branch buffer held
global_connect
detailed_placement
foreach inst [list $and_or $root $branch] {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
foreach inst [list $and_or $root $branch] {
    lassign [$inst getLocation] x y
    puts [format "adc_branch: %s at %.3f %.3f um" [$inst getName] [microns $x] [microns $y]]
}

# Report the lane flops' clock and their paths at SS
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
estimate_parasitics -placement
set arrivals [lmap inst $lane_flops {get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise}]
puts [format "adc_branch: lane flop clock arrival at SS %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Match each lane's input buffer to its flop's clock
# Each lane has one input buffer between pin and flop. Its master is chosen among kit buffers and hold buffers so
# that the lane's data delay at SS comes nearest the flop's insertion delay.
set candidates {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set worst 0.0
foreach inst $lane_flops {
    set data_net [[$inst findITerm D] getNet]
    set buffer ""
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer == "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        utl::error FLW 952 "no input buffer ahead of [$inst getName]"
    }
    set clock_arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set best ""
    set best_error 0.0
    foreach name $candidates {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        set data_delay [expr {[get_property [get_pins "[$inst getName]/D"] arrival_max_fall] - 750.0}]
        set error [expr {abs($data_delay - $clock_arrival)}]
        if {$best == "" || $error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    set data_delay [expr {[get_property [get_pins "[$inst getName]/D"] arrival_max_fall] - 750.0}]
    puts [format "adc_branch: %s via %s %s, data %.1f ps, clock %.1f ps" [$inst getName] [$buffer getName] $best \
        $data_delay $clock_arrival]
    set worst [expr {max($worst, $best_error)}]
}
puts [format "adc_branch: worst lane mismatch at SS %.1f ps" $worst]

# Keep the lanes as matched
# The hold buffers are on the flow's don't-use list, and later repair must not resize or remove them.
foreach inst $lane_flops {
    set data_net [[$inst findITerm D] getNet]
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
    $data_net setDoNotTouch 1
}
global_connect
detailed_placement
check_placement -verbose

report_checks -path_delay max -from [get_cells -quiet {u_adc/word*}] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -quiet {u_adc/word*/D}] -format end -group_path_count 5
report_worst_slack -max
write_db $::env(DATABASE)
