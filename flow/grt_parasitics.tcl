# Parasitics from the global routes stored in a database

# Global routing drops the pin access points before it writes its database (flow/pre_global_route.tcl), since the
# repairs update them in an order that does not repeat. Read back without them, the stored routes left 72,775 of
# 301,624 load pins unconnected on the first build with scan chains in clock order (5_1_grt.odb 2d95b4ed): the
# timer saw those nets without the wire to the pin, and the core_clk arrivals came out about 78 ps early. With the
# access points computed again first, 9 loads stayed unconnected. So every session that times the stored routes
# computes pin access first, and writes no access points back.

proc global_route_parasitics {} {
    if {![grt::have_routes]} {
        utl::error FLW 959 "the database holds no global routes"
    }
    if {[llength [[ord::get_db_block] getAccessPoints]] == 0} {
        pin_access
    }
    estimate_parasitics -global_routing
}
