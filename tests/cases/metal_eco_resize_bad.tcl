# Bad input for the base-layer XOR: the metal-only ECO's database with one cell resized
# Reads SOURCE_DB, gives the first spare inverter the next drive strength in place, and writes the DEF that the flow's
# GDS step streams (BAD_DEF). The XOR against the input's GDS must then fail (make metal-eco-xor-bad).

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_c000_inv_0]
if {$inst == "NULL"} {
    utl::error FLW 1030 "no spare_c000_inv_0 in $::env(SOURCE_DB)"
}
set master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set before [[$inst getMaster] getName]
$inst setDoNotTouch 0
$inst swapMaster $master
puts "metal_eco_resize_bad: [$inst getName] resized from $before to [[$inst getMaster] getName]"
write_def $::env(BAD_DEF)
