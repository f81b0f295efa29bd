#==============================================================================
# srams_onagadori_dsp_l4.tcl : SRAM places of the four-lane derivative
#==============================================================================
# The derivative's outline is wide enough for the plan's first arrangement:
# a north row of a data bank at each corner with the program banks between
# them, two turned banks on each side edge, and the fourth bank of each data
# memory in a south corner, mirrored so that its pins face north.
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

set left       $margin_x
set bottom     $margin_y
set right      [expr {$margin_x + $core_width}]
set core_top   [expr {$margin_y + $core_height}]
set middle     [expr {($left + $right) / 2.0}]

# Sizes in um, as placed upright
set master [[dict get $sram_of u_dm_x0] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set master [[dict get $sram_of u_pm0] getMaster]
set program_width  [expr {[$master getWidth] / double($dbu)}]
set program_height [expr {[$master getHeight] / double($dbu)}]

# Row of four along the north edge
set row_width [expr {2 * $program_width + 2 * $bank_width + 3 * $gap}]
if {$row_width > $core_width} {
    error [format "floorplan: the north row needs %.1f um of the core's %.1f um" $row_width $core_width]
}

# Each side edge holds a corner bank at both ends and two turned banks, each
# 40 um from the other. The corner banks' pins face the ends of the turned
# pair, so the height left over is shared by those two channels.
set side_height [expr {2 * $bank_height + 2 * $bank_width + $gap}]
set end_channel [expr {($core_height - $side_height) / 2.0}]
if {$end_channel < $channel} {
    error [format "floorplan: the side edges leave %.1f um channels, %.0f needed" $end_channel $channel]
}
set upper_y [expr {$core_top - $bank_height - $end_channel - $bank_width}]
set lower_y [expr {$upper_y - $gap - $bank_width}]

dict for {wrapper plan} $arrangement {
    lassign $plan place orientation
    switch $place {
        north_west  { set x $left
                      set y [expr {$core_top - $bank_height}] }
        north_left  { set x [expr {$middle - $gap / 2 - $program_width}]
                      set y [expr {$core_top - $program_height}] }
        north_right { set x [expr {$middle + $gap / 2}]
                      set y [expr {$core_top - $program_height}] }
        north_east  { set x [expr {$right - $bank_width}]
                      set y [expr {$core_top - $bank_height}] }
        west_upper  { set x $left
                      set y $upper_y }
        west_lower  { set x $left
                      set y $lower_y }
        east_upper  { set x [expr {$right - $bank_height}]
                      set y $upper_y }
        east_lower  { set x [expr {$right - $bank_height}]
                      set y $lower_y }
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
puts [format "floorplan: north row %.1f um of %.1f, side channels %.1f um" $row_width $core_width $end_channel]
