# Malatya-BIST block settings

# SRAM field and program banks
set ::field_master fakeram_256x64
set ::program_master fakeram7_128x64
set ::field_columns 4
set ::field_rows 3
set ::channel_width 8.0
set ::field_clearance 10.0
# One M4 track between the stacked field macros, so that a wire on a macro's lowest read-data pin keeps the wide-metal
# spacing from the macro below
set ::field_row_gap 0.048

# Macro pins are on M4, so macro origins sit on its track pitch
set ::macro_y_grid 0.048

# Scan chains by clock domain, traced back to these clock muxes
set ::clock_muxes {u_core_clock_mux core_clk u_adc_clock_mux adc_fclk u_hclk_mux hclk}
set ::chain_counts {core_clk 14 adc_fclk 1 hclk 1}
set ::reset_synchronizers {u_core_reset u_adc_reset}

# Port edges from the interface document
set ::port_sides {
    core_clk south core_rst_n south adc_* south dac_* south
    dfe_* north scan_* north test_mode north
    h* west irq west
}

# Convert between microns and database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Test whether an instance lies inside a top-level instance
proc inside {inst top_name} {
    return [string match "${top_name}/*" [$inst getName]]
}

# Return the SRAM field box {x1 y1 x2 y2} in database units
proc field_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $::field_master]
    set width [expr {$::field_columns * ([$master getWidth] + [dbu $::channel_width])}]
    set height [expr {$::field_rows * [$master getHeight] + ($::field_rows - 1) * [dbu $::field_row_gap]}]
    set grid [dbu $::macro_y_grid]
    set y1 [expr {([$core yMin] + [$core yMax] - $height) / 2 / $grid * $grid}]
    return [list [expr {[$core xMax] - $width}] $y1 [$core xMax] [expr {$y1 + $height}]]
}

# Return the driving instance terminal of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock of a register, traced through gates and buffers to a clock mux.
# Each net's clock is kept, since a clock net has thousands of loads to search for its driver.
proc clock_domain {inst} {
    set pin [$inst findITerm CLK]
    set nets {}
    set clock ""
    while {$pin != "NULL"} {
        set net [$pin getNet]
        if {$net == "NULL"} {
            break
        }
        if {[info exists ::net_clocks($net)]} {
            set clock $::net_clocks($net)
            break
        }
        lappend nets $net
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            break
        }
        set source [$driver getInst]
        foreach {mux mux_clock} $::clock_muxes {
            if {[inside $source $mux]} {
                set clock $mux_clock
            }
        }
        if {$clock != ""} {
            break
        }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$source findITerm CLK]
        } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
            set pin [$source findITerm A]
        } else {
            break
        }
    }
    foreach net $nets {
        set ::net_clocks($net) $clock
    }
    return $clock
}

# Test whether a register is the first stage of a two-stage synchronizer
proc first_sync_stage {inst} {
    if {![regexp {^(.*u_sync_[^/]*)/} [$inst getName] -> prefix]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    set visited {}
    while {$net != "NULL" && [lsearch $visited $net] < 0} {
        lappend visited $net
        set next NULL
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || $load == $inst} {
                continue
            }
            set master [[$load getMaster] getName]
            if {[inside $load $prefix] && [$iterm getMTerm] == [[$load getMaster] findMTerm D]} {
                return 1
            }
            if {[regexp {^(BUF|INV)} $master]} {
                set next [[$load findITerm Y] getNet]
            }
        }
        set net $next
    }
    return 0
}
