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

# Narrow the clock trunk rule to double spacing
# Every routing layer of the kit is rect-only, and the double-width trunk wires could not meet that rule where they
# join a via or a pin. Detailed routing on the double-width rule still had 307 markers after 15 passes (285
# rect-only, mostly on M4 and M5), 298 of them on the 93 trunk nets. The trunk keeps double spacing at the layers'
# own width.
set block [ord::get_db_block]
create_ndr -name clock_trunk_spacing -spacing {*2}
set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
set narrowed 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule != "NULL" && [$rule getName] == "clock_trunk"} {
        $net setNonDefaultRule $spacing_rule
        incr narrowed
    }
}
puts "Clock trunk rule narrowed to double spacing on $narrowed nets"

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
