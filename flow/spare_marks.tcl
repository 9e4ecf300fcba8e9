# Before detailed routing: mark the spare flops don't-touch, and check every spare cell
# The gates and tie cells were marked at creation; the flops stayed free for the tree builder, the scan reorder and hold
# repair. Each spare must still be fixed, of its kind's master, with its gates' inputs and its flop's D on the tie-low
# net of its cluster and its gates' outputs open.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
foreach {kind master count} $::spare_mix {
    set spare_master($kind) $master
}
set marked 0
set wrong {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    set name [$inst getName]
    set kind [spare_kind $name]
    if {$kind eq "" || [[$inst getMaster] getName] ne $spare_master($kind)} {
        lappend wrong "$name is [[$inst getMaster] getName]"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name is [$inst getPlacementStatus]"
    }
    regexp {^(.*_c[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tielo" || $kind eq "tiehi"} {
            continue
        }
        if {$kind eq "sdfh"} {
            if {$pin eq "D" && ($net == "NULL" || [$net getName] ne "${cluster}_tielo_net")} {
                lappend wrong "$name/D is not on its cluster's tie-low net"
            }
            if {$pin ne "D" && $net == "NULL"} {
                lappend wrong "$name/$pin is not connected"
            }
            continue
        }
        if {[$iterm isInputSignal] && ($net == "NULL" || [$net getName] ne "${cluster}_tielo_net")} {
            lappend wrong "$name/$pin is not on its cluster's tie-low net"
        }
        if {[$iterm isOutputSignal] && $net != "NULL"} {
            lappend wrong "$name/$pin drives [$net getName]"
        }
    }
    $inst setDoNotTouch 1
    incr marked
}
if {[llength $wrong] > 0} {
    foreach line [lrange $wrong 0 19] {
        puts "Spare cell: $line"
    }
    utl::error FLW 1005 "[llength $wrong] spare cells changed before detailed routing"
}
if {$marked == 0} {
    utl::error FLW 1006 "no spare cells found before detailed routing"
}
puts "Spare cells: $marked checked and marked don't-touch"
