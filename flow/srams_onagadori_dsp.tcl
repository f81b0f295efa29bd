#==============================================================================
# srams_onagadori_dsp.tcl : SRAM places of the block
#==============================================================================
# Each wrapper holds one macro, u_macro. The program banks stand in the
# middle of the north edge. Each data memory stands in a column of three
# turned banks, flush with the north corner, and its fourth bank in the south
# row beside the column's foot, mirrored so that its pins face north.
set arrangement {
    u_pm0   {north_left    R0}
    u_pm1   {north_right   R0}
    u_dm_x0 {west_top      R90}
    u_dm_x1 {west_middle   R90}
    u_dm_x2 {west_bottom   R90}
    u_dm_y0 {east_top      R270}
    u_dm_y1 {east_middle   R270}
    u_dm_y2 {east_bottom   R270}
    u_dm_x3 {south_west    MX}
    u_dm_y3 {south_east    MX}
}
set gap     40.0
set channel 100.0
set halo    20.0

set sram_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
        error "floorplan: macro [$inst getName] is in no known wrapper"
    }
    dict set sram_of $wrapper $inst
}
if {[lsort [dict keys $sram_of]] ne [lsort [dict keys $arrangement]]} {
    error "floorplan: SRAM wrappers [lsort [dict keys $sram_of]] differ from the plan's"
}

# Sizes in um, as placed upright
set size {}
dict for {wrapper inst} $sram_of {
    set master [$inst getMaster]
    dict set size $wrapper [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set left   $margin_x
set bottom $margin_y
set right  [expr {$margin_x + $core_width}]
set top    [expr {$margin_y + $core_height}]
set middle [expr {($left + $right) / 2.0}]

lassign [dict get $size u_dm_x0] bank_width bank_height
lassign [dict get $size u_pm0] program_width program_height

# A turned bank is bank_height wide and bank_width tall
set column_height [expr {3 * $bank_width + 2 * $gap}]
set column_foot   [expr {$top - $column_height}]
if {$column_foot < $bottom} {
    error [format "floorplan: the columns need %.1f um of the core's %.1f um" $column_height $core_height]
}

# The lowest column bank faces the south bank's end wherever the column
# foot lies below the south row's top, so that corner gets the full channel.
set south_offset [expr {$column_foot - $bottom < $bank_height + $channel ? $channel : $gap}]
set south_west_x [expr {$left + $bank_height + $south_offset}]
set south_east_x [expr {$right - $bank_height - $south_offset - $bank_width}]

set program_left  [expr {$middle - $gap / 2 - $program_width}]
set program_right [expr {$middle + $gap / 2 + $program_width}]
if {$program_left - ($left + $bank_height) < $gap} {
    error [format "floorplan: the program banks leave %.1f um beside the columns" \
        [expr {$program_left - $left - $bank_height}]]
}

dict for {wrapper plan} $arrangement {
    lassign $plan place orientation
    switch $place {
        north_left  { set x $program_left
                      set y [expr {$top - $program_height}] }
        north_right { set x [expr {$middle + $gap / 2}]
                      set y [expr {$top - $program_height}] }
        west_top    { set x $left
                      set y [expr {$top - $bank_width}] }
        west_middle { set x $left
                      set y [expr {$top - 2 * $bank_width - $gap}] }
        west_bottom { set x $left
                      set y $column_foot }
        east_top    { set x [expr {$right - $bank_height}]
                      set y [expr {$top - $bank_width}] }
        east_middle { set x [expr {$right - $bank_height}]
                      set y [expr {$top - 2 * $bank_width - $gap}] }
        east_bottom { set x [expr {$right - $bank_height}]
                      set y $column_foot }
        south_west  { set x $south_west_x
                      set y $bottom }
        south_east  { set x $south_east_x
                      set y $bottom }
    }
    set inst [dict get $sram_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %-5s at %9.2f %9.2f" $wrapper $orientation $x $y]
}
puts [format "floorplan: column foot %.1f um above the core, south banks %.1f um from the columns" \
    [expr {$column_foot - $bottom}] $south_offset]

# The corners below the column feet open only into the gap between a column
# and its south bank. The placer spreads central logic into them, whose
# wires then crowd that gap, so both corners are kept free of cells.
foreach {x_min x_max} [list $left $south_west_x [expr {$south_east_x + $bank_width}] $right] {
    odb::dbBlockage_create $block [expr {round($x_min * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($x_max * $dbu)}] [expr {round($column_foot * $dbu)}]
}

