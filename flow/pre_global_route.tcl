# Before global routing

# Capacity adjustment by layer
# The platform takes 0.25 off every layer from M2 to M7. The first detailed-route pass on the stock figures
# (runs record "Global route") ended with 31,719 markers, mostly on M2, with 180 mm of wire on M2, 200 mm on M3
# and 160 mm on M4 to M7 together. Taking more off M2 and M3 makes global routing spread the wire upwards and
# leaves the detailed router room for pin access on M2.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20
puts "Global-route adjustment: M2 0.50, M3 0.40, M4 0.25, M5 to M7 0.20"

set block [ord::get_db_block]

# Give every net that shares its name with an instance a name of its own
# The tree stage names a buffer and its output net alike (dfe_port_clock_2, adc_lane_clock, sram_field_clock). SPEF
# writes an instance pin and a net's internal node both as name:suffix, so OpenSTA took the extracted nodes of such a
# net for pins of the buffer, warned that they were not found (STA-1652, over a thousand times) and left the net
# without them. The nets are renamed before global routing, so that every later database and SPEF carries the new name.
set renamed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] != "NULL"} {
        set new_name "${name}_net"
        if {[$block findNet $new_name] != "NULL"} {
            utl::error FLW 950 "net $new_name exists, so net $name cannot take that name"
        }
        $net rename $new_name
        lappend renamed $name
    }
}
puts "Nets renamed apart from their instances: [llength $renamed] ([join [lsort $renamed] {, }])"

# Drop the pin-access catalogue once the guides are written
# Repair in this stage updates the access points of the cells that it adds or moves, and those updates do not repeat
# exactly. Two runs from the same tree database differed only in a duplicated back-reference of one hold buffer in
# this catalogue (runs record "Repeatability"). The detailed router computes pin access again from the placement,
# so the catalogue is dropped before 5_1_grt.odb is written.
proc drop_pin_access {args} {
    set block [ord::get_db_block]
    set dropped 0
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
        incr dropped
    }
    puts "Pin-access catalogue dropped: $dropped access points"
}
trace add execution write_guides leave drop_pin_access

# Hold the clock trunk on M6 and M7
# Global routing gives a clock layer range to the non-leaf clock nets only (those without a register clock pin), so
# the trunk and the branch nets take M6 and M7, as the specification plans, and the leaf nets stay on the signal
# layers. In the release 1.0 layout the level-one net to the north leaves ran about 240 um on M4 to M6 with 97 vias
# and 52 ps of wire delay at SS; M6 has about 60% of M4's resistance per micron.
set_routing_layers -clock M6-M7
puts "Clock trunk layers: M6 to M7"

# Repair margins for this stage, which set what detailed routing starts from
# The step from the global-route estimate to the extracted layout moved the worst data slew by up to 8% in release
# 1.0, and each net over the limit cost a post-route repair. Repaired here to 85% of the limit, the working run of
# this flow still ended with the scan input of chain 11's first flop at 0.3179 ns extracted at SS (a BUFx2 at the port
# driving 145 um of M2), a step of at least 17% from this estimate, so slew is repaired here to 75% of the limit
# (GRT_SLEW_MARGIN, in percent). Hold keeps the flow's margin unless GRT_HOLD_MARGIN (ps) is set: at 25 ps, 6,559
# endpoints fell short at this estimate, most of them at the 10 ps that the tree stage had repaired them to, and
# repair would have added thousands of buffers for the few hundred that the extracted layout takes below 10 ps; the
# post-route ECO repairs those few where the extracted layout shows them.
set ::env(SLEW_MARGIN) [expr {[info exists ::env(GRT_SLEW_MARGIN)] ? $::env(GRT_SLEW_MARGIN) : 25}]
if {[info exists ::env(GRT_HOLD_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
}
puts "Global-route repair margins: slew $::env(SLEW_MARGIN)%, hold $::env(HOLD_SLACK_MARGIN) ps"

# Keep hold repair off the DAC lanes
# The lanes, from the port flops to the pins, are matched to the forwarded dac_fclk and held don't-touch. With both
# corners loaded in one session, the forwarded clock's latency mixes them, and the lanes show some 200 ps of hold miss
# that one corner alone does not (make forward-lanes and sign-off judge one corner at a time). Hold repair then tried
# a buffer on a don't-touch lane net and stopped the stage with RSZ-3009 at a 25 ps margin. The lanes' hold is judged
# by make forward-lanes, make converter-lanes and sign-off, not repaired here.
set_false_path -hold -to [get_ports {dac_data[*] dac_valid}]
puts "Hold repair kept off the 29 DAC lanes in this stage"
