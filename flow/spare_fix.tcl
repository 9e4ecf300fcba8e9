# After detailed placement: fix the spare cells where the placer legalized them

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    if {[spare_kind [$inst getName]] eq ""} {
        utl::error FLW 1003 "spare cell [$inst getName] has no kind in its name"
    }
    $inst setPlacementStatus FIRM
    incr fixed
}
if {$fixed == 0} {
    utl::error FLW 1004 "no spare cells to fix"
}
puts "Spare cells: $fixed fixed"
