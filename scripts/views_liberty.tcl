# Read a timing model back

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set failures 0

# Report a finding that fails the read-back
proc finding {message} {
    puts "views_liberty: $message"
    incr ::failures
}

# Read the database's signal ports, and note those that reach no cell
set ports [dict create]
set unconnected {}
set in [open $views/check/ports.txt]
while {[gets $in line] >= 0} {
    lassign $line name direction use edge layer instance_pins
    if {![string match "#*" $line] && $use == "SIGNAL"} {
        dict set ports $name [string tolower $direction]
        if {$instance_pins == 0} {
            lappend unconnected $name
        }
    }
}
close $in
puts "views_liberty: [dict size $ports] signal ports, [llength $unconnected] of them reaching no cell: [join $unconnected {, }]"

# Name the port groups that the top times against a clock
set groups {
    dfe_inputs  {core_clk {^(dfe_tx_data\[[0-9]+\]|dfe_tx_valid)$}}
    dfe_outputs {core_clk {^(dfe_rx_data\[[0-9]+\]|dfe_rx_valid)$}}
    ahb_inputs  {hclk {^(hresetn|hsel|haddr\[[0-9]+\]|htrans\[[0-9]+\]|hwrite|hsize\[[0-9]+\]|hwdata\[[0-9]+\]|hready)$}}
    ahb_outputs {hclk {^(hreadyout|hresp|hrdata\[[0-9]+\]|irq)$}}
}
set expected_voltage {ss 0.63 tt 0.70 ff 0.77}

# Read the corner's model alone
set corner $::env(VIEWS_CORNER)
set file $views/${design}_$corner.lib
puts "views_liberty: reading $file"
if {![dict exists $expected_voltage $corner] || [catch {read_liberty $file} message]} {
    puts "views_liberty: no readable $design model for corner '$corner'"
    puts "views_liberty: FAIL"
    exit 1
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell == ""} {
    puts "views_liberty: $file holds no cell $design"
    puts "views_liberty: FAIL"
    exit 1
}

# Check the operating point that the library states
set in [open $file]
set text [read $in]
close $in
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
if {abs($voltage - [dict get $expected_voltage $corner]) > 1e-6} {
    finding "$corner model states $voltage V, not [dict get $expected_voltage $corner] V"
}

# Compare the pins with the database's ports
set directions [dict create]
foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[dict exists $ports $name]} {
        dict incr directions $direction
        if {[dict get $ports $name] != $direction} {
            finding "$corner pin $name is an $direction, the port an [dict get $ports $name]"
        }
    }
    dict set seen $name 1
}
dict for {name direction} $ports {
    if {![dict exists $seen $name]} {
        finding "$corner model has no pin $name"
    }
}

# Count the arcs by kind, and note which pins have which
set roles [dict create]
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    set from [$arc_set from]
    set from_name [expr {$from == "NULL" ? "" : [$from name]}]
    dict set arcs [[$arc_set to] name] $role $from_name 1
}
set summary [join [lmap role [lsort [dict keys $roles]] {format "%d %s" [dict get $roles $role] $role}] ", "]
puts [format "views_liberty: %s model at %s V and %s C: %s, and supply pins %s" $corner $voltage $temperature \
    [join [lmap direction [lsort [dict keys $directions]] {format "%d %s pins" [dict get $directions $direction] $direction}] ", "] \
    [join [lsearch -all -inline -regexp [dict keys $seen] {^(VDD|VSS)$}] " and "]]
puts "views_liberty: $corner arcs: $summary"

# Require setup and hold on every input and a clock-to-output arc on every output of each group
foreach {group spec} $groups {
    lassign $spec clock pattern
    set members [lsearch -all -inline -regexp [dict keys $ports] $pattern]
    set complete 0
    set idle 0
    foreach name $members {
        if {$name in $unconnected} {
            incr idle
            continue
        }
        set needed [expr {[dict get $ports $name] == "input" ? {setup hold} : {{Reg Clk to Q}}}]
        set present 1
        foreach role $needed {
            if {![dict exists $arcs $name $role $clock]} {
                finding "$corner pin $name has no $role arc from $clock"
                set present 0
            }
        }
        incr complete $present
    }
    puts "views_liberty: $corner $group: $complete of [llength $members] pins with their arcs from $clock,\
        $idle reaching no cell"
}

# Require dac_fclk to follow core_clk edge for edge
if {![regexp {\n    pin\("dac_fclk"\) \{\n(.*?)\n    \}\n} $text -> forwarded]} {
    finding "$corner model has no pin dac_fclk"
} else {
    set tables {}
    foreach timing [lrange [split [string map {"timing() \{" \x01} $forwarded] \x01] 1 end] {
        regexp {related_pin : "(\w+)";} $timing -> related
        regexp {timing_type : (\w+);} $timing -> edge
        lappend tables "$related $edge [lsort [regexp -all -inline {cell_rise|cell_fall} $timing]]"
    }
    if {[lsort $tables] != {{core_clk falling_edge cell_fall} {core_clk rising_edge cell_rise}}} {
        finding "$corner dac_fclk arcs are [join $tables {, }], not a rise on rising core_clk and a fall on falling"
    } else {
        puts "views_liberty: $corner dac_fclk rises on rising core_clk and falls on falling core_clk"
    }
}

# Show each clock's insertion delay from its clock tree arcs
foreach clock {core_clk adc_fclk hclk} {
    set values {}
    foreach kind {min max} {
        set pattern {pin\("CLOCK"\).*?KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
        regexp [string map [list CLOCK $clock KIND $kind] $pattern] $text -> value
        lappend values [format "%.1f" $value]
    }
    if {![dict exists $arcs $clock] || [llength $values] != 2} {
        finding "$corner pin $clock has no clock tree arcs"
        continue
    }
    puts "views_liberty: $corner $clock insertion delay [join $values { to }] ps (rising)"
}

# Give the verdict
if {$failures > 0} {
    puts "views_liberty: $failures findings"
    puts "views_liberty: FAIL"
    exit 1
}
puts "views_liberty: PASS"
