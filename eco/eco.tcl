#==============================================================================
# eco.tcl : banned cells swapped on the frozen routed design
#==============================================================================

set ::clock_tree_built 1
set ::flow_input $::env(ECO_START)
source flow/setup.tcl
source eco/setup.tcl
set_sram_hold_margin

set block   [ord::get_db_block]
set dbu     [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $results/reports
file mkdir $reports

set frozen [placement_record]

#------------------------------------------------------------------------------
# Fill cells out
#------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}

# Capacity as the frozen global route had it
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

#------------------------------------------------------------------------------
# Swaps
#------------------------------------------------------------------------------
# The delay gates are listed for the hold chains of the repair stage
set swaps {}
set tied_pins {}
set delay_gates [open $results/eco_delay_gates.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $swap_table $master]} continue
    dict incr swaps $master
    if {[string match sg13g2_dlygate* $master]} {
        puts $delay_gates [$inst getName]
    }
    set inst [swap_cell $inst]
    foreach pin [lindex [dict get $swap_table $master] 1] {
        lappend tied_pins [$inst findITerm $pin]
    }
}
close $delay_gates
dict for {master count} $swaps {
    puts [format "eco: %6d %-22s -> %s" $count $master [lindex [dict get $swap_table $master] 0]]
}

#------------------------------------------------------------------------------
# Tie cells
#------------------------------------------------------------------------------
# Inputs are tied low in groups of at most the kit's fanout limit of 8. A
# frozen tie cell with loads to spare takes the nearest inputs within
# 25 um first; the rest are taken in bands 30 um high, in x order that
# turns at each band's end, and each run of 8 gets a new tie cell at its
# centre.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8
set tie_reach  [expr {25.0 * $dbu}]
set band       [expr {30.0 * $dbu}]

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set open_pins {}
set bins {}
foreach iterm $tied_pins {
    lassign [pin_centre $iterm] x y
    dict set open_pins $iterm [list $x $y]
    dict lappend bins [expr {int($x / $tie_reach)}],[expr {int($y / $tie_reach)}] $iterm
}

set reused 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL"} continue
    set spare [expr {$tie_fanout - ([llength [$net getITerms]] - 1) - [llength [$net getBTerms]]}]
    if {$spare <= 0} continue
    lassign [pin_centre [$inst findITerm L_LO]] tie_x tie_y
    set bin_x [expr {int($tie_x / $tie_reach)}]
    set bin_y [expr {int($tie_y / $tie_reach)}]
    set near {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
            if {![dict exists $bins $key]} continue
            foreach iterm [dict get $bins $key] {
                if {![dict exists $open_pins $iterm]} continue
                lassign [dict get $open_pins $iterm] x y
                set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
                if {$distance <= $tie_reach} {
                    lappend near [list $distance $iterm]
                }
            }
        }
    }
    foreach pair [lrange [lsort -real -index 0 $near] 0 [expr {$spare - 1}]] {
        set iterm [lindex $pair 1]
        $iterm connect $net
        dict unset open_pins $iterm
        incr reused
    }
}

set order {}
dict for {iterm place} $open_pins {
    lassign $place x y
    set row [expr {int($y / $band)}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
}
set order [lsort -real -index 1 $order]
set order [lsort -integer -index 0 $order]

set ties {}
for {set first 0} {$first < [llength $order]} {incr first $tie_fanout} {
    set group [lrange $order $first [expr {$first + $tie_fanout - 1}]]
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master eco_tie_$index]
    set net [odb::dbNet_create $block eco_tie_net_$index]
    [$tie findITerm L_LO] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
        set iterm [lindex $item 2]
        $iterm connect $net
        lassign [dict get $open_pins $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    lappend ties $tie
}
puts [format "eco: %d inputs tied low, %d on frozen tie cells, %d new tie cells" \
    [llength $tied_pins] $reused [llength $ties]]

#------------------------------------------------------------------------------
# Legal placement of what changed
#------------------------------------------------------------------------------
legalize_only [changed_cells $frozen]

set changed [changed_cells $frozen]
puts "eco: [release_wires $changed] nets of [llength $changed] changed cells to route again"
global_route -end_incremental -congestion_report_file $reports/eco_swap_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Detailed routing and antennas
#------------------------------------------------------------------------------
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $reports/eco_swap_drc.rpt -verbose 1]
detailed_route {*}$route_options

set antennas [check_antennas -report_file $reports/eco_swap_antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $reports/eco_swap_antenna.rpt]
}
puts "eco: $antennas antenna violations"

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db  $results/eco_1_swap.odb
write_def $results/eco_1_swap.def
