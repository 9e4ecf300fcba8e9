# Functional connections kept by a scan chain edit

# flow/scan_reorder.tcl takes functional_drivers before it wires the chains again and check_functional_drivers
# after, and stops on any change. tests/cases/scan_guard_bad.tcl shows that the check stops on a moved buffer input.

# Return 1 for a buffer whose output reaches only scan inputs and scan outputs, through other such buffers
proc scan_only_buffer {inst} {
    if {[info exists ::scan_only([$inst getName])]} {
        return $::scan_only([$inst getName])
    }
    set result 0
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set result 1
        set net [[$inst findITerm Y] getNet]
        if {$net != "NULL"} {
            foreach bterm [$net getBTerms] {
                if {![string match scan_out* [$bterm getName]]} {
                    set result 0
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[$load getMaster] getName]]} {
                    continue
                }
                if {![scan_only_buffer $load]} {
                    set result 0
                }
            }
        }
    }
    set ::scan_only([$inst getName]) $result
    return $result
}

# Return, for every input pin other than a scan flop's SI or a scan-only buffer's input, and every output port other
# than scan_out, the pin or port that drives it, so that the reorder can be shown to leave every functional
# connection as it found it
proc functional_drivers {block} {
    array unset ::scan_only
    set drivers [dict create]
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            set source [lindex [$net getBTerms] 0]
            set source [expr {$source == "" ? "none" : [$source getName]}]
        } else {
            set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin == "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                continue
            }
            if {[scan_only_buffer $inst]} {
                continue
            }
            dict set drivers "[$inst getName]/$pin" $source
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
                dict set drivers [$bterm getName] $source
            }
        }
    }
    return $drivers
}

# Stop on any functional pin or port whose driver changed, apart from the inputs of link buffers that were removed
proc check_functional_drivers {block before removed_names} {
    set after [functional_drivers $block]
    set changed 0
    dict for {sink source} $before {
        if {[dict exists $after $sink]} {
            if {[dict get $after $sink] != $source} {
                incr changed
                puts "scan_reorder: $sink was driven by $source, now by [dict get $after $sink]"
            }
        } elseif {[lsearch -exact $removed_names [file dirname $sink]] < 0} {
            incr changed
            puts "scan_reorder: $sink, driven by $source, is gone"
        }
    }
    if {$changed > 0} {
        utl::error FLW 994 "scan_reorder: $changed functional pins or ports changed driver"
    }
    puts "scan_reorder: [dict size $before] functional pins and ports keep their drivers"
}
