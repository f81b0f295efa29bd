#==============================================================================
# room.tcl : room for the swaps in the frozen placement
#==============================================================================

set ::clock_tree_built 1
set ::flow_input $::env(ECO_START)
source flow/setup.tcl
source eco/setup.tcl

set block  [ord::get_db_block]
set dbu    [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set counts $::env(ROOM_COUNTS)

#------------------------------------------------------------------------------
# Frozen placement
#------------------------------------------------------------------------------
set frozen {}
set banned_count {}
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    dict set frozen [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $swap_table [$master getName]]} {
        dict incr banned_count [$master getName]
    } else {
        incr others
    }
}

#------------------------------------------------------------------------------
# Swaps
#------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}

set swapped {}
set is_swapped {}
foreach inst [$block getInsts] {
    if {[dict exists $swap_table [[$inst getMaster] getName]]} {
        set name [[swap_cell $inst] getName]
        lappend swapped $name
        dict set is_swapped $name 1
    }
}

# Other cells that left their frozen place, and how far swapped cells went
proc placement_changes {} {
    global block frozen swapped is_swapped dbu
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name] || [dict exists $is_swapped $name]} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $frozen $name]} {
            incr moved
        }
    }
    set total 0.0
    set far 0
    set farthest 0.0
    foreach name $swapped {
        lassign [[$block findInst $name] getLocation] x y
        lassign [dict get $frozen $name] x0 y0
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
        set total [expr {$total + $distance}]
        if {$distance > 5.0} {
            incr far
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    return [list $moved [expr {$total / max(1, [llength $swapped])}] $far $farthest]
}

proc restore_placement {} {
    global block frozen
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen $name]} {
            lassign [dict get $frozen $name] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
}

#------------------------------------------------------------------------------
# Legalization with every cell free
#------------------------------------------------------------------------------
detailed_placement
lassign [placement_changes] free_moved free_mean free_far free_farthest

#------------------------------------------------------------------------------
# Legalization with the other cells locked
#------------------------------------------------------------------------------
restore_placement
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_swapped [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set locked_result "legal"
if {[catch {detailed_placement} message]} {
    set locked_result "failed: $message"
}
lassign [placement_changes] locked_moved locked_mean locked_far locked_farthest
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

#------------------------------------------------------------------------------
# Counts
#------------------------------------------------------------------------------
set handle [open $counts w]
puts $handle "frozen design    [file tail $::flow_input]"
puts $handle ""
puts $handle [format "%-24s %8s" "banned master" cells]
set banned_total 0
dict for {master count} $banned_count {
    puts $handle [format "%-24s %8d" $master $count]
    incr banned_total $count
}
puts $handle [format "%-24s %8d" total $banned_total]
puts $handle [format "%-24s %8d" "other standard cells" $others]
puts $handle ""
puts $handle [format "%-34s %14s %14s" "swaps, then legalization" "every cell free" "others locked"]
puts $handle [format "%-34s %14s %14s" "result" legal $locked_result]
puts $handle [format "%-34s %14d %14d" "other cells moved" $free_moved $locked_moved]
puts $handle [format "%-34s %13.2f%% %13.2f%%" "share of other cells" \
    [expr {100.0 * $free_moved / $others}] [expr {100.0 * $locked_moved / $others}]]
puts $handle [format "%-34s %14.2f %14.2f" "swapped cells, mean move (um)" $free_mean $locked_mean]
puts $handle [format "%-34s %14d %14d" "swapped cells moved over 5 um" $free_far $locked_far]
puts $handle [format "%-34s %14.2f %14.2f" "swapped cells, farthest move (um)" $free_farthest $locked_farthest]
puts $handle ""

# Every tied input needs a tie cell, 8 to a cell at most
set tied 0
dict for {master count} $banned_count {
    incr tied [expr {$count * [llength [lindex [dict get $swap_table $master] 1]]}]
}
set ties [expr {($tied + 7) / 8}]
puts $handle [format "%-34s %14d" "inputs to tie low" $tied]
puts $handle [format "%-34s %14d %13.2f%%" "new tie cells at most" $ties [expr {100.0 * $ties / $others}]]
close $handle
puts [read [open $counts]]
