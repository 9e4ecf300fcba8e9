# Before the final report

# Rename nets that share a name with an instance
# Verilog keeps instances and nets in one name space, so a net named like its driver (the SRAM and ADC clock
# branches of the tree stage) makes the final netlist unreadable. Such nets take a _net suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] != "NULL"} {
        if {[$block findNet "${name}_net"] != "NULL" || ![$net rename "${name}_net"]} {
            utl::error FLW 971 "cannot rename net $name"
        }
        incr renamed
    }
}
puts "Renamed $renamed nets that shared a name with an instance"

# Rename nets that carry a port's name but not the port
# A port buffer added after synthesis moves the port to a net of its own and leaves the port's name on the net
# that it buffers, so the final netlist would read that net as the port and the buffer as a loop.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net != "NULL" && $net != [$bterm getNet]} {
        set name "[string map {[ _ ] {}} [$bterm getName]]_internal"
        if {[$block findNet $name] != "NULL" || ![$net rename $name]} {
            utl::error FLW 972 "cannot rename net [$net getName]"
        }
        incr renamed
    }
}
puts "Renamed $renamed nets that carried a port's name but not the port"
