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

# Each outline was fixed from 62% of the synthesized cells and SRAMs at
# 1.6:1 (block specification, sections 9.1 and 12.2), the block's at RTL
# freeze and the derivative's at its first synthesis on the updated kit. It
# stays at these figures, whatever a later synthesis gives; the floorplan
# check holds both.
set outlines {
    onagadori_dsp    {rows 396 sites 4982}
    onagadori_dsp_l4 {rows 435 sites 5488}
}
set rows        [dict get $outlines $top rows]
set sites       [dict get $outlines $top sites]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, %.1f%% used" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
# Each design places its SRAMs by a script of its own, which sets sram_of
# and halo
source flow/srams_$top.tcl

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
