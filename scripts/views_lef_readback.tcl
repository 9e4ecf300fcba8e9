# Read the LEF abstract back

source $::env(FLOW_VARS)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set failures 0

# Report a finding that fails the read-back
proc finding {message} {
    puts "views_lef: $message"
    incr ::failures
}

# Read the kit's technology and the abstract alone
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master == "NULL"} {
    puts "views_lef: $design.lef holds no macro $design"
    puts "views_lef: FAIL"
    exit 1
}
set dbu [[ord::get_db] getDbuPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "views_lef: macro %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

# Read the database's own ports, one line for each pin shape
set expected [dict create]
set in [open $views/check/ports.txt]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name direction use edge layer instance_pins
    dict lappend expected $name [list $direction $use $edge $layer]
}
close $in

# Return the edges that a shape touches
proc edges_of {box width height} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == $height} { lappend edges north }
    if {$edges == ""} { set edges inside }
    return [join $edges ,]
}

# Give each signal port its planned edge, and each edge its layer
set plan {
    {^(core_clk|core_rst_n|adc_.*|dac_.*)$} south
    {^(dfe_.*|scan_.*|test_mode)$} north
    {^(h.*|irq)$} west
}
set planned_layer {north M5 south M5 west M4}

# Compare every pin with the plan and with the database
set found [dict create]
set per_edge [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend shapes [list [$mterm getIoType] $use [edges_of $box [$master getWidth] [$master getHeight]] $layer]
        }
    }
    dict set found $name 1
    if {![dict exists $expected $name]} {
        finding "pin $name is not a port of the database"
        continue
    }
    if {[lsort [dict get $expected $name]] != [lsort $shapes]} {
        finding "pin $name differs from the database: [lsort $shapes] against [lsort [dict get $expected $name]]"
    }
    if {$use in {POWER GROUND}} {
        foreach shape $shapes {
            if {[lindex $shape 3] != "M9"} {
                finding "supply pin $name has a shape on [lindex $shape 3], not M9"
            }
        }
        puts "views_lef: supply pin $name ($use) has [llength $shapes] shapes on M9"
        continue
    }
    set edge ""
    foreach {pattern side} $plan {
        if {[regexp $pattern $name]} {
            set edge $side
            break
        }
    }
    if {$edge == ""} {
        finding "pin $name has no planned edge"
        continue
    }
    foreach shape $shapes {
        lassign $shape direction - side layer
        if {$side != $edge || $layer != [dict get $planned_layer $edge]} {
            finding "pin $name is on $side $layer, planned on $edge [dict get $planned_layer $edge]"
        }
    }
    dict incr per_edge "$edge [dict get $planned_layer $edge]"
}
foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
        finding "port $name of the database has no pin"
    }
}
dict for {key count} $per_edge {
    puts "views_lef: $count pins $key"
}
foreach supply {VDD VSS} {
    if {![dict exists $found $supply]} {
        finding "no supply pin $supply"
    }
}

# Check the obstructions against the layers that carry wires
set obstructed [dict create]
foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] \
        [format "%.3f %.3f %.3f %.3f" {*}[lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$coordinate / double($dbu)}}]]
}
foreach extent [lsort -unique [dict values $obstructed]] {
    set layers [dict keys [dict filter $obstructed value $extent]]
    puts "views_lef: obstruction $extent um on [lsort -dictionary $layers]"
}
set in [open $views/check/layers.txt]
set used [lindex [lsearch -all -inline -not -glob [split [read $in] \n] "#*"] 0]
close $in
foreach layer $used {
    if {![dict exists $obstructed $layer]} {
        finding "layer $layer carries wires but has no obstruction"
    }
}
puts "views_lef: wires of the layout on $used"

# Give the verdict
if {$failures > 0} {
    puts "views_lef: $failures findings"
    puts "views_lef: FAIL"
    exit 1
}
puts "views_lef: [dict size $found] pins as planned and as in the database"
puts "views_lef: PASS"
