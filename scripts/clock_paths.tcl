# Clock paths of the core_clk tree

# Run as openroad -exit -no_init scripts/clock_paths.tcl with FLOW_VARS and DATABASE, a database with the tree
# built. Prints the stages of the earliest and latest sinks' clock paths at SS and the arrivals by branch.

source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set block [ord::get_db_block]

# Collect every sink below a net with the cells on its path
proc walk {net path} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG|HB|INV)} $master]} {
            set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] != "NULL"} {
                walk [$output getNet] [concat $path [list $inst]]
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            lappend ::sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $path]
        }
    }
}
set ::sinks {}
walk [[[$block findInst u_core_clock_mux/u_and_or] findITerm Y] getNet] {}

# Rank the sinks by arrival
set rows {}
foreach sink $::sinks {
    lassign $sink pin path
    lappend rows [list [get_property [get_pins $pin] arrival_max_rise] $pin $path]
}
set rows [lsort -real -index 0 $rows]
puts "clock_paths: [llength $rows] sinks"

# Print the earliest and latest paths stage by stage
foreach index {0 end} {
    lassign [lindex $rows $index] arrival pin path
    puts [format "clock_paths: %.1f ps at %s, %d stages" $arrival $pin [llength $path]]
    foreach inst $path {
        set master [[$inst getMaster] getName]
        set output "[$inst getName]/[expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]"
        lassign [$inst getLocation] x y
        puts [format "clock_paths:    %-50s %-22s %7.1f ps at %.1f %.1f um" [$inst getName] $master \
            [get_property [get_pins $output] arrival_max_rise] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}

# Summarize the arrivals by branch: each clock gate, the ungated registers and the SRAMs
set branches [dict create]
foreach row $rows {
    lassign $row arrival pin path
    set branch ungated
    foreach inst $path {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set branch [regsub {_clone_[0-9]+$} [$inst getName] ""]
        }
    }
    if {[string match *u_macro/clk $pin]} {
        set branch SRAM
    }
    dict lappend branches $branch $arrival
}
dict for {branch arrivals} $branches {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock_paths: %-40s %5d sinks, %.1f to %.1f ps, mean %.1f ps" $branch [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
