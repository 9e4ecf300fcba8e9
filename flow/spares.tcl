# Spare cells for metal-only fixes
#
# Clusters of unused gates, one scan flop and two tie cells, created after global placement (flow/scan_stitch.tcl
# sources this file before it groups the scan flops), fixed after detailed placement (flow/spare_fix.tcl) and marked
# don't-touch before detailed routing (flow/spare_marks.tcl). A metal-only fix after tape-out maps its new gates onto
# them (flow/metal_eco.tcl) and changes connections only.
#
# The mix follows the gates that a fix in the control units would need. Counted in the release 1.1 netlist, the
# control units (u_ahb, u_regs, u_seq, u_bridge, u_capture) are built mostly of AO21, AO22, NAND2, NOR2, INV, OA21,
# OA211, AND2/AND3 and XOR/XNOR gates besides buffers and flops:
#   inv    two inverters: the most frequent fix is an inverted condition, and a pair makes a buffer
#   nand2  two NAND2: decode terms of the register and command decoders, and any function from a few of them
#   nor2   a NOR2: decode terms and active-low enables
#   ao21   an AO21: the control units' most frequent gate, an enable or a next-state term
#   ao22   an AO22: the AHB read mux and the bridge's result mux are trees of AO22, so a new read source is one AO22
#   oa21   an OA21: the sequencer's next-state logic, the second most frequent gate of u_seq
#   xnor2  an XNOR2: compare and counter terms (the sequencer's counters), and a controlled inverter
#   sdfh   one scan flop (SDFHx1, the kit's only scan flop): a missing register stage or a new status bit
#   tiehi  a TIEHI and
#   tielo  a TIELO: constants for a fix; the TIELO also holds every input of the cluster's gates and its flop's D low
# One cluster is 4.8 um of row, 1.30 um2. Gates are LVT, as the control units' are, so they add no SLVT share.
#
# The spare flops join the scan chains: each takes the root clock net of the nearest functional scan flop's domain
# (core_clk or hclk, never adc_fclk), so the tree builder clocks and balances it, shift mode tests it, and a fix that
# uses it needs no clock wiring. Its D is tied low, its SE is on scan_en and the stitcher gives it SI and its QN's
# load. The tree builder, the scan reorder and hold repair must connect its CLK, SI and QN, so the flops are marked
# don't-touch only before detailed routing; the gates and tie cells are marked at creation.
#
# Clusters lie on a grid over the standard-cell area where its grid cell holds logic, outside the SRAM field with its channels and outside the
# program banks (a grid point within half a pitch of those moves to their edge), and more are added at the centres of
# the control units' cells.

set ::spare_prefix spare_

# kind master count
set ::spare_mix {
    inv   INVx1_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  1
    ao21  AO21x1_ASAP7_75t_L  1
    ao22  AO22x1_ASAP7_75t_L  1
    oa21  OA21x2_ASAP7_75t_L  1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    sdfh  SDFHx1_ASAP7_75t_L  1
    tiehi TIEHIx1_ASAP7_75t_L 1
    tielo TIELOx1_ASAP7_75t_L 1
}

# Grid pitch in um, x and y
set ::spare_pitch {16.2 15.12}
# Keep-out around the SRAM field and the program banks, in um
set ::spare_keepout 3.0
# Ports whose neighbourhood holds no spare, and how far from their pins, in um (before the keep-out margin)
set ::spare_port_keepouts {dac_* adc_*}
set ::spare_port_reach 15.0
# Extra clusters at the control units: unit (or bins, the analyzer bins' control registers) and count
set ::spare_units {u_ahb 3 u_regs 3 u_seq 6 u_bridge 4 u_capture 3 bins 4}
# The analyzer bins' control registers, which weight the bins' extra clusters
set ::spare_bin_control {samples* end_line* clear_line* add_line* result_ready* restart*}

# Test whether an instance is a spare cell
proc is_spare {inst} {
    return [string match "${::spare_prefix}*" [$inst getName]]
}

# Return the spare kind of an instance name, or "" for a cell that is not a spare
proc spare_kind {name} {
    if {[regexp "^${::spare_prefix}c\[0-9\]+_(\[a-z0-9\]+)_\[0-9\]+$" $name -> kind]} {
        return $kind
    }
    return ""
}

# Boxes {x1 y1 x2 y2} in database units that hold no spare: the SRAM field's macros with the channels between them,
# the other macros and the converter ports' pins with their reach, each with the keep-out margin
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set margin [dbu $::spare_keepout]
    set boxes {}
    set field {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] getName] eq $::field_master} {
            if {$field eq {}} {
                set field $outline
            } else {
                lassign $field x1 y1 x2 y2
                set field [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
            }
            continue
        }
        lappend boxes $outline
    }
    if {$field eq {}} {
        utl::error FLW 1007 "no SRAM field macro placed"
    }
    lappend boxes $field

    # The converter ports: their port flops and lane buffers stand beside the pins and are matched against the
    # forwarded dac_fclk and the ADC lane clock, so no spare takes room there. On the second release 1.2 build, with
    # clusters beside the DAC pins, the forwarding path could not be sized to a positive lane slack at the placement
    # estimate (-2.4 ps; release 1.1 +2.4 ps).
    foreach pattern $::spare_port_keepouts {
        set ports {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                if {$ports eq {}} {
                    set ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lassign $ports x1 y1 x2 y2
                    set ports [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
                }
            }
        }
        if {$ports eq {}} {
            utl::error FLW 1008 "no port matches $pattern for the spares' keep-out"
        }
        lassign $ports x1 y1 x2 y2
        set reach [dbu $::spare_port_reach]
        lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
    return [lmap box $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    }]
}

proc spare_blocked {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Move a point out of every keep-out box that holds it, by the shortest way that stays in the core
proc spare_move_out {x y boxes core} {
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {!($x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2)} {
                continue
            }
            set choices {}
            if {$x1 - 1 > [$core xMin]} { lappend choices [list [expr {$x - $x1 + 1}] [expr {$x1 - 1}] $y] }
            if {$x2 + 1 < [$core xMax]} { lappend choices [list [expr {$x2 + 1 - $x}] [expr {$x2 + 1}] $y] }
            if {$y1 - 1 > [$core yMin]} { lappend choices [list [expr {$y - $y1 + 1}] $x [expr {$y1 - 1}]] }
            if {$y2 + 1 < [$core yMax]} { lappend choices [list [expr {$y2 + 1 - $y}] $x [expr {$y2 + 1}]] }
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# Centres of k groups of points {x y}, by k-means from quantiles of x; deterministic for a given list
proc spare_centres {points k} {
    set sorted [lsort -integer -index 0 $points]
    set n [llength $sorted]
    if {$n == 0} {
        return {}
    }
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lindex $sorted [expr {(2 * $i + 1) * $n / (2 * $k)}]]
    }
    for {set iteration 0} {$iteration < 12} {incr iteration} {
        set sums {}
        for {set i 0} {$i < $k} {incr i} {
            lappend sums {0 0 0}
        }
        foreach point $sorted {
            lassign $point px py
            set best 0
            set best_distance -1
            set i 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            lassign [lindex $sums $best] sx sy sn
            lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$sn + 1}]]
        }
        set i 0
        foreach sum $sums {
            lassign $sum sx sy sn
            if {$sn > 0} {
                lset centres $i [list [expr {round(double($sx) / $sn)}] [expr {round(double($sy) / $sn)}]]
            }
            incr i
        }
    }
    return $centres
}

# Create the spare clusters
proc place_spares {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes [spare_keepouts]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Cluster centres on the grid, where the grid cell around the point holds logic
    # Clusters in empty corners would serve no cell and pull the clock tree's leaves out to them: on the first release
    # 1.2 build, ten spare flops in the empty south-west strip shared the DAC port flops' leaf.
    lassign $::spare_pitch pitch_x pitch_y
    set step_x [dbu $pitch_x]
    set step_y [dbu $pitch_y]
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set occupied [expr {($x - [$core xMin]) / $step_x}],[expr {($y - [$core yMin]) / $step_y}] 1
    }
    set centres {}
    set empty 0
    for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
        for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
            if {![dict exists $occupied [expr {($x - [$core xMin]) / $step_x}],[expr {($y - [$core yMin]) / $step_y}]]} {
                incr empty
                continue
            }
            # A point in a keep-out moves to its edge if that is within half a pitch, and is dropped otherwise
            lassign [spare_move_out $x $y $boxes $core] mx my
            if {![spare_blocked $mx $my $boxes] && abs($mx - $x) + abs($my - $y) <= max($step_x, $step_y) / 2} {
                lappend centres [list $mx $my grid]
            }
        }
    }
    set grid_count [llength $centres]

    # Cluster centres at the control units, from the global placement of their cells outside the keep-outs
    set field_inside 0
    foreach {unit count} $::spare_units {
        set points {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {$unit eq "bins"} {
                set match 0
                foreach pattern $::spare_bin_control {
                    if {[string match "bin*.u_bin/$pattern" $name]} {
                        set match 1
                    }
                }
                if {!$match} {
                    continue
                }
            } elseif {![string match "${unit}/*" $name]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {[spare_blocked $x $y $boxes]} {
                incr field_inside
                continue
            }
            lappend points [list $x $y]
        }
        if {[llength $points] == 0} {
            utl::error FLW 1001 "no placed cells of $unit outside the SRAM field for its spare clusters"
        }
        foreach centre [spare_centres $points $count] {
            lassign $centre x y
            lassign [spare_move_out $x $y $boxes $core] x y
            lappend centres [list $x $y $unit]
        }
    }

    # Each cluster lies in one row from its centre eastwards, held off the core edge
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set width 0
    foreach {kind master_name count} $::spare_mix {
        set master [$db findMaster $master_name]
        if {$master == "NULL"} {
            utl::error FLW 1002 "spare master $master_name not found"
        }
        set masters($kind) $master
        incr width [expr {$count * [$master getWidth]}]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Root clock nets of the spare flops' domains
    foreach {mux clock} $::clock_muxes {
        if {$clock eq "adc_fclk"} {
            continue
        }
        set roots($clock) [[[$block findInst $mux/u_and_or] findITerm Y] getNet]
    }
    # Functional scan flops of those domains, for the nearest one's domain
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_domain $inst]
        if {![info exists roots($clock)]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $clock]
    }

    set index 0
    set created 0
    foreach centre $centres {
        lassign $centre cx cy origin
        set cluster [format "%sc%03d" $::spare_prefix $index]
        set row [expr {([$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height)}]
        set x [expr {$cx - $width / 2}]
        set x [expr {max([$core xMin] + $site_width, min($x, [$core xMax] - $width - $site_width))}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]

        # The tie-low net of the cluster
        set tie_net [odb::dbNet_create $block ${cluster}_tielo_net]

        # Nearest functional flop's domain
        set best_distance -1
        foreach flop $flops {
            lassign $flop fx fy clock
            set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set domain $clock
            }
        }

        foreach {kind master_name count} $::spare_mix {
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $masters($kind) ${cluster}_${kind}_$i]
                $inst setOrigin $x $row
                $inst setPlacementStatus PLACED
                incr x [$masters($kind) getWidth]
                incr created
                if {$kind eq "tielo"} {
                    [$inst findITerm L] connect $tie_net
                } elseif {$kind eq "tiehi"} {
                    # Left open: a constant for a fix
                } elseif {$kind eq "sdfh"} {
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $roots($domain)
                    # The stitcher wires SI and takes the QN net on to the next link of the chain
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${cluster}_sdfh_qn_net]
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                if {$kind ne "sdfh"} {
                    $inst setDoNotTouch 1
                }
            }
        }
        $tie_net setDoNotTouch 1
        incr index
    }
    puts [format "Spare cells: %d clusters (%d on the grid, %d at the control units), %d cells; %d grid points without logic left out; %d control-unit cells in keep-outs left out of the centres" \
        $index $grid_count [expr {$index - $grid_count}] $created $empty $field_inside]
}
