# SRAM placement

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set y_grid [dbu $::macro_y_grid]
set channel [dbu $::channel_width]
set keepout_x [dbu $::env(MACRO_ROWS_HALO_X)]

# Collect the macros by master, in instance name order
set field_macros {}
set program_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master == $::field_master} {
        lappend field_macros [list [$inst getName] $inst]
    } elseif {$master == $::program_master} {
        lappend program_macros [list [$inst getName] $inst]
    }
}
set field_macros [lsort -dictionary -index 0 $field_macros]
set program_macros [lsort -dictionary -index 0 $program_macros]
set field_count [expr {$::field_columns * $::field_rows}]
if {[llength $field_macros] != $field_count} {
    utl::error FLW 901 "expected $field_count $::field_master macros, found [llength $field_macros]"
}
if {[llength $program_macros] != 2} {
    utl::error FLW 902 "expected 2 $::program_master macros, found [llength $program_macros]"
}

# Fill the field column by column from the east edge, each column top down
lassign [field_box] field_x1 field_y1 field_x2 field_y2
set master [[ord::get_db] findMaster $::field_master]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set row_gap [dbu $::field_row_gap]
set channels {}
set index 0
foreach entry $field_macros {
    set inst [lindex $entry 1]
    set column [expr {$index / $::field_rows}]
    set row [expr {$index % $::field_rows}]
    set x [expr {$field_x2 - $macro_width - $column * ($macro_width + $channel)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {$field_y2 - ($row + 1) * $macro_height - $row * $row_gap}]
    set y [expr {$y / $y_grid * $y_grid}]
    puts "Place [$inst getName] at [microns $x] [microns $y] R0"
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$row == 0} {
        lappend channels [list [expr {$x - $channel}] $field_y1 $x $field_y2]
    }
    incr index
}

# Stand the program banks in the north strip west of the field, each with its channel
set master [[ord::get_db] findMaster $::program_master]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set x_east [expr {$field_x1 - $keepout_x}]
set y [expr {([$core yMax] - $macro_height) / $y_grid * $y_grid}]
foreach entry [lreverse $program_macros] {
    set inst [lindex $entry 1]
    set x [expr {$x_east - $macro_width}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    puts "Place [$inst getName] at [microns $x] [microns $y] R0"
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend channels [list [expr {$x - $channel}] $y $x [expr {$y + $macro_height}]]
    set x_east [expr {$x - $channel}]
}

# Cap cell density in the pin channels, which also carry the macro pin wiring
foreach box $channels {
    lassign $box x1 y1 x2 y2
    puts "Channel blockage at [microns $x1] [microns $y1] [microns $x2] [microns $y2], 50% density"
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity 50
}
