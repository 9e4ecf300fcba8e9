# Scan chain stitching

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]

# Spare cells first, so that the spare flops join the chains of their domains
place_spares

# Group the scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_domain $inst]
    if {$clock == ""} {
        utl::error FLW 921 "no clock mux found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# Cut each domain into strips of equal size from west to east.
# A chain runs south through the west half of its strip and back north through the east half,
# so that both of its ends lie near the scan ports on the north edge.
set chains {}
foreach {clock count} $::chain_counts {
    if {![dict exists $flops $clock]} {
        utl::error FLW 922 "no scan flops in the $clock domain"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set strip_members [lrange $members $first $last]
        set middle [expr {[llength $strip_members] / 2}]
        set south_leg [lsort -integer -decreasing -index 2 [lrange $strip_members 0 [expr {$middle - 1}]]]
        set north_leg [lsort -integer -index 2 [lrange $strip_members $middle end]]
        set chain [lmap entry [concat $south_leg $north_leg] {lindex $entry 0}]

        # End the chain on the nearest flop that is not a synchronizer's first stage
        set end [expr {[llength $chain] - 1}]
        set swap $end
        while {$swap >= 0 && [first_sync_stage [lindex $chain $swap]]} {
            incr swap -1
        }
        if {$swap < 0} {
            utl::error FLW 923 "every flop of a $clock chain is a synchronizer's first stage"
        }
        set ending [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap [lindex $chain $end]]
        set chain [lreplace $chain $end $end $ending]
        lappend chains [list $clock $chain]
    }
}

# Return the net a port drives into the block, past its input buffer
proc port_input_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Drive an output port from a net, through its output buffer if it has one
proc drive_port {block port_name net} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    if {$port_net != "NULL"} {
        set driver [net_driver $port_net]
        if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $net
            return
        }
        $bterm disconnect
    }
    $bterm connect $net
}

# Wire each chain from its scan input through the flops to its scan output
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_input_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_port $block "scan_out\[$index\]" $previous
    puts "Scan chain $index: $clock, [llength $chain] flops"
    incr index
}

# Remove the tie cells left without loads, keeping the spare cells
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
    }
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "Scan stitch: [llength $chains] chains, $removed unused tie cells removed"
