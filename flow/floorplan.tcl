#==============================================================================
# floorplan.tcl : outline, SRAM placement, rows and south-edge pins
#==============================================================================

set ::flow_input $::env(FLOW_NETLIST)
source flow/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
set utilization 0.62
set aspect      1.6
set site_width  0.48
set row_height  3.78
set margin_x    [expr {21 * $site_width}]
set margin_y    [expr {3 * $row_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width  [expr {$aspect * $core_height}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

#------------------------------------------------------------------------------
# Tracks
#------------------------------------------------------------------------------
# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28

set_routing_layers -signal $routing_layers -clock $routing_layers

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------
# Each wrapper holds one macro, u_macro. The plan's arrangement by wrapper,
# with the orientation that turns the pin edge toward the logic.
set arrangement {
    u_dm_x0 {north_west  R0}
    u_pm0   {north_left  R0}
    u_pm1   {north_right R0}
    u_dm_y0 {north_east  R0}
    u_dm_x1 {west_upper  R90}
    u_dm_x2 {west_lower  R90}
    u_dm_y1 {east_upper  R270}
    u_dm_y2 {east_lower  R270}
    u_dm_x3 {south_west  MX}
    u_dm_y3 {south_east  MX}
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

# Columns stand between the corner macros, centred in the free height
set column_height [expr {2 * $bank_width + $gap}]
set free_height   [expr {$core_height - 2 * $bank_height}]
set column_bottom [expr {$bottom + $bank_height + ($free_height - $column_height) / 2.0}]
set end_channel   [expr {($free_height - $column_height) / 2.0}]
if {$end_channel < $channel} {
    error [format "floorplan: channels at the column ends are %.1f um, below %.1f um" $end_channel $channel]
}

set row_width [expr {2 * $program_width + 2 * $bank_width + 3 * $gap}]
if {$row_width > $core_width} {
    error [format "floorplan: the north row needs %.1f um of the core's %.1f um" $row_width $core_width]
}

dict for {wrapper plan} $arrangement {
    lassign $plan place orientation
    switch $place {
        north_west  { set x $left
                      set y [expr {$top - $bank_height}] }
        north_left  { set x [expr {$middle - $gap / 2 - $program_width}]
                      set y [expr {$top - $program_height}] }
        north_right { set x [expr {$middle + $gap / 2}]
                      set y [expr {$top - $program_height}] }
        north_east  { set x [expr {$right - $bank_width}]
                      set y [expr {$top - $bank_height}] }
        west_upper  { set x $left
                      set y [expr {$column_bottom + $bank_width + $gap}] }
        west_lower  { set x $left
                      set y $column_bottom }
        east_upper  { set x [expr {$right - $bank_height}]
                      set y [expr {$column_bottom + $bank_width + $gap}] }
        east_lower  { set x [expr {$right - $bank_height}]
                      set y $column_bottom }
        south_west  { set x $left
                      set y $bottom }
        south_east  { set x [expr {$right - $bank_width}]
                      set y $bottom }
    }
    set inst [dict get $sram_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %-5s at %9.2f %9.2f" $wrapper $orientation $x $y]
}

# Neighbours in the north row keep at least the plan's gap
set north_row {u_dm_x0 u_pm0 u_pm1 u_dm_y0}
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
    set west_edge [[[dict get $sram_of $west] getBBox] xMax]
    set east_edge [[[dict get $sram_of $east] getBBox] xMin]
    if {($east_edge - $west_edge) / double($dbu) < $gap} {
        error "floorplan: $west and $east stand closer than $gap um"
    }
}

# Rows are cut under each macro and its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Every port sits on the south edge between the two corner macros, in the
# committed order, alternating between Metal2 and Metal4.
set order {}
set handle [open flow/pin_order.txt]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend order "$bus\[$bit\]"
        }
    } else {
        lappend order $line
    }
}
close $handle

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {[lsort -unique $order] ne $ports || [llength $order] != [llength $ports]} {
    error "floorplan: pin_order.txt does not name every port exactly once"
}

set pin_west [expr {[[[dict get $sram_of u_dm_x3] getBBox] xMax] / double($dbu) + $halo}]
set pin_east [expr {[[[dict get $sram_of u_dm_y3] getBBox] xMin] / double($dbu) - $halo}]
set pitch    [expr {($pin_east - $pin_west) / ([llength $order] + 1)}]
puts [format "floorplan: %d pins from %.1f to %.1f um, %.2f um apart" [llength $order] $pin_west $pin_east $pitch]

set index 0
foreach port $order {
    incr index
    set layer [expr {$index % 2 ? "Metal2" : "Metal4"}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$pin_west + $index * $pitch}] 0] \
        -force_to_die_boundary
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
