#==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
#==============================================================================
# Reads the placed DEF with the LEFs of the layout. CHECK_MUTATION applies one bad
# case of tests/cases to the loaded copy first.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_DIR)/5_place.def"}]

set top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "onagadori_dsp"}]
set tech_lef $platform/lef/sg13g2_tech.lef
if {[info exists ::env(FLOW_KIT)]} {
    set tech_lef $::env(FLOW_KIT)/sg13g2_tech.lef
}

read_lef $tech_lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$tech getDbUnitsPerMicron])}]

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------
set aspect          1.6
set start_share     0.62
set start_tolerance 0.01
set utilization_min 0.615
set utilization_max 0.75
set halo            20.0
set gap             40.0
set channel         100.0
set max_chain       2000
set chain_count     10
set pin_layers      {Metal2 Metal4}
set top_layer       TopMetal1

# Each design's fixed outline, and each SRAM's orientation, the edge that
# its pins face and the core edges it is flush with
set designs {
    onagadori_dsp {
        die  {2411.52 1519.56}
        core {2391.36 1496.88}
        plan {
            u_pm0   {R0   south {north}}
            u_pm1   {R0   south {north}}
            u_dm_x0 {R90  east  {north west}}
            u_dm_x1 {R90  east  {west}}
            u_dm_x2 {R90  east  {west}}
            u_dm_y0 {R270 west  {north east}}
            u_dm_y1 {R270 west  {east}}
            u_dm_y2 {R270 west  {east}}
            u_dm_x3 {MX   north {south}}
            u_dm_y3 {MX   north {south}}
        }
    }
    onagadori_dsp_l4 {
        die  {2654.40 1666.98}
        core {2634.24 1644.30}
        plan {
            u_dm_x0 {R0   south {north west}}
            u_pm0   {R0   south {north}}
            u_pm1   {R0   south {north}}
            u_dm_y0 {R0   south {north east}}
            u_dm_x1 {R90  east  {west}}
            u_dm_x2 {R90  east  {west}}
            u_dm_y1 {R270 west  {east}}
            u_dm_y2 {R270 west  {east}}
            u_dm_x3 {MX   north {south west}}
            u_dm_y3 {MX   north {south east}}
        }
    }
}
set frozen_die  [dict get $designs $top die]
set frozen_core [dict get $designs $top core]
set plan        [dict get $designs $top plan]

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: ok   $item: $detail"
    } else {
        incr failed
        puts "check_floorplan: FAIL $item: $detail"
    }
}

proc microns {value} {
    global dbu
    expr {$value / $dbu}
}

#------------------------------------------------------------------------------
# Objects
#------------------------------------------------------------------------------
set sram_of {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
            dict set sram_of $wrapper $inst
        } else {
            dict set sram_of [$inst getName] $inst
        }
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# The chain outputs pass an AND with test_mode on its A input, and hold
# repair may put a delay cell where a buffer stood
set passes {sg13g2_buf_* A sg13g2_inv_* A sg13g2_dlygate* A sg13g2_and2_* A}
set clock_passes {sg13g2_buf_* A sg13g2_inv_* A sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK}

# The instance or port that drives a net, seen through the listed cells
proc source_of {net through} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set next ""
            foreach {pattern input} $through {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm $input] getNet]
                }
            }
            if {$next eq ""} {
                return [list inst $inst]
            }
        }
        set net $next
    }
    return {none {}}
}


#------------------------------------------------------------------------------
# Bad cases
#------------------------------------------------------------------------------
set mutation [expr {[info exists ::env(CHECK_MUTATION)] ? $::env(CHECK_MUTATION) : ""}]
if {$mutation ne ""} {
    puts "check_floorplan: bad case '$mutation'"
    set words [lassign $mutation kind]
    switch $kind {
        orientation {
            lassign $words wrapper orient
            set inst [dict get $sram_of $wrapper]
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setPlacementStatus $status
        }
        pin_edge {
            set bterm [$block findBTerm [lindex $words 0]]
            set die [$block getDieArea]
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set height [expr {[$box yMax] - [$box yMin]}]
                    set layer [$box getTechLayer]
                    set x [$box xMin]
                    set width [expr {[$box xMax] - $x}]
                    odb::dbBox_destroy $box
                    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
                }
            }
        }
        move {
            lassign $words wrapper dx
            set inst [dict get $sram_of $wrapper]
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + int($dx * $dbu)}] $y
            $inst setPlacementStatus $status
        }
        cell_in_halo {
            set inst [lindex $cells 0]
            set box [[dict get $sram_of [lindex $words 0]] getBBox]
            $inst setLocation [expr {[$box xMax] + int(5 * $dbu)}] [$box yMin]
        }
        chain_break {
            # The first flop of chain 1 takes its scan data from chain 0's first flop
            foreach cell $cells {
                set pin [$cell findITerm SCD]
                if {$pin eq "NULL"} continue
                set from [lindex [source_of [$pin getNet] $passes] 1]
                if {$from eq {scan_in[0]}} {
                    set host_flop $cell
                } elseif {$from eq {scan_in[1]}} {
                    set core_flop $cell
                }
            }
            [$core_flop findITerm SCD] connect [[$host_flop findITerm Q] getNet]
        }
        die_area {
            lassign $words width height
            $block setDieArea [odb::new_Rect 0 0 [expr {int($width * $dbu)}] [expr {int($height * $dbu)}]]
        }
        netlist_scale {
            set netlist_scale [lindex $words 0]
        }
        top_layer {
            set net [$block findNet VDD]
            set wire [lindex [$net getSWires] 0]
            set die [$block getDieArea]
            odb::dbSBox_create $wire [$tech findLayer TopMetal2] [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 4000}] STRIPE
        }
        default {
            error "check_floorplan: unknown bad case $kind"
        }
    }
}

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect) < 0.01 && $core_width > $core_height}] \
    [format "core %.1f x %.1f um, %.3f to 1, long edge south" $core_width $core_height $ratio]

set die_size  [list [format %.2f [microns [$die dx]]] [format %.2f [microns [$die dy]]]]
set core_size [list [format %.2f $core_width] [format %.2f $core_height]]
verdict frozen_outline [expr {$die_size eq $frozen_die && $core_size eq $frozen_core}] \
    [format "die %s um, core %s um, frozen die %s um, core %s um" \
        [join $die_size " x "] [join $core_size " x "] [join $frozen_die " x "] [join $frozen_core " x "]]

# The frozen core was sized for 62% of the synthesized cells and SRAMs. A
# later netlist that strays more than a point from that reopens the outline.
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : $::env(FLOW_NETLIST)}]
set handle [open $netlist]
set text [read $handle]
close $handle
set counts {}
foreach {line master} [regexp -all -line -inline {^\s*(sg13g2_\w+|RM_\w+)\s} $text] {
    dict incr counts $master
}
unset text
if {![info exists netlist_scale]} {
    set netlist_scale 1.0
}
set start_area 0.0
set unknown {}
dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        lappend unknown $name
        continue
    }
    if {![$master isBlock]} {
        set count [expr {$count * $netlist_scale}]
    }
    set start_area [expr {$start_area + $count * [$master getWidth] * double([$master getHeight])}]
}
if {[llength $unknown] || $start_area == 0.0} {
    verdict start_utilization 0 "not run, masters missing from the libraries: $unknown"
} else {
    set start [expr {$start_area / ([$core dx] * double([$core dy]))}]
    verdict start_utilization [expr {abs($start - $start_share) <= $start_tolerance}] \
        [format "synthesized cells and SRAMs fill %.2f%% of the frozen core, rule %.0f%% +/- %.0f" \
            [expr {100 * $start}] [expr {100 * $start_share}] [expr {100 * $start_tolerance}]]
}

set used 0.0
foreach inst [concat $cells [dict values $sram_of]] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set share [expr {$used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$share >= $utilization_min && $share <= $utilization_max}] \
    [format "%.1f%% of the core, allowed %.1f%% to %.1f%%" [expr {100 * $share}] \
        [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------
verdict sram_count [expr {[lsort [dict keys $sram_of]] eq [lsort [dict keys $plan]]}] \
    "macros [lsort [dict keys $sram_of]]"

set side_of {}
dict for {wrapper expected} $plan {
    if {![dict exists $sram_of $wrapper]} continue
    lassign $expected orient pin_side edges
    set inst [dict get $sram_of $wrapper]
    set box  [$inst getBBox]

    verdict orientation/$wrapper [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"
    verdict fixed/$wrapper [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    # Pin edge: the side of the outline nearest the signal pins' centre
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set distance [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    dict set side_of $wrapper $side
    verdict pin_edge/$wrapper [expr {$side eq $pin_side}] "pins face $side, planned $pin_side"

    set flush {}
    foreach edge $edges {
        switch $edge {
            north { lappend flush [expr {[$box yMax] == [$core yMax]}] }
            south { lappend flush [expr {[$box yMin] == [$core yMin]}] }
            west  { lappend flush [expr {[$box xMin] == [$core xMin]}] }
            east  { lappend flush [expr {[$box xMax] == [$core xMax]}] }
        }
    }
    verdict flush/$wrapper [expr {0 ni $flush}] "against the core's $edges edge"
}

# Spacing between macros: 40 um side by side, 100 um where pins face an end
set wrappers [dict keys $sram_of]
foreach first $wrappers {
    foreach second $wrappers {
        if {[string compare $first $second] >= 0} continue
        set a [[dict get $sram_of $first] getBBox]
        set b [[dict get $sram_of $second] getBBox]
        set dx [microns [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]]
        set dy [microns [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]]
        if {$dx > 300 || $dy > 300} continue
        set needed $gap
        if {$dy > 0 && $dx < 0} {
            # One stands above the other: a channel if either's pins face the other
            set lower [expr {[$a yMin] < [$b yMin] ? $first : $second}]
            set upper [expr {$lower eq $first ? $second : $first}]
            if {[dict get $side_of $lower] eq "north" || [dict get $side_of $upper] eq "south"} {
                set needed $channel
            }
        } elseif {$dx > 0 && $dy < 0} {
            # Side by side with overlapping heights: the same for east and west
            set western [expr {[$a xMin] < [$b xMin] ? $first : $second}]
            set eastern [expr {$western eq $first ? $second : $first}]
            if {[dict get $side_of $western] eq "east" || [dict get $side_of $eastern] eq "west"} {
                set needed $channel
            }
        }
        set space [expr {max($dx, $dy)}]
        verdict spacing/$first/$second [expr {$space >= $needed - 0.001}] \
            [format "%.1f um apart, at least %.0f" $space $needed]
    }
}

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
set intruders {}
set reach [expr {int($halo * $dbu)}]
foreach cell $cells {
    set box [$cell getBBox]
    dict for {wrapper inst} $sram_of {
        set keep [$inst getBBox]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            lappend intruders "[$cell getName] by $wrapper"
        }
    }
}
verdict keepout [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo um of an SRAM [lrange $intruders 0 4]"

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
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

set west_limit [[[dict get $sram_of u_dm_x3] getBBox] xMax]
set east_limit [[[dict get $sram_of u_dm_y3] getBBox] xMin]
set misplaced {}
set wrong_layer {}
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin] || [$box xMin] < $west_limit || [$box xMax] > $east_limit} {
                lappend misplaced [$bterm getName]
            }
            if {[[$box getTechLayer] getName] ni $pin_layers} {
                lappend wrong_layer [$bterm getName]
            }
            lappend placed [list [$bterm getName] [$box xMin]]
        }
    }
}
verdict pin_side [expr {![llength $misplaced]}] \
    "[llength $misplaced] pins off the south edge between the corner SRAMs [lrange $misplaced 0 4]"
verdict pin_layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $pin_layers"
set seen [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
verdict pin_order [expr {$seen eq $order}] "[llength $seen] pins against [llength $order] in pin_order.txt"

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
set flops {}
set plain {}
foreach cell $cells {
    set name [[$cell getMaster] getName]
    if {[$cell findITerm SCD] ne "NULL"} {
        lappend flops $cell
    } elseif {[string match sg13g2_df* $name] || ([string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name])} {
        lappend plain [$cell getName]
    }
}
verdict scan_replaced [expr {![llength $plain]}] "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"

set next_of {}
set first_of {}
set clock_of {}
set bad_source {}
foreach flop $flops {
    lassign [source_of [[$flop findITerm SCD] getNet] $passes] kind from
    if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from -> index]} {
        dict lappend first_of $index $flop
    } elseif {$kind eq "inst" && [$from findITerm SCD] ne "NULL"} {
        dict lappend next_of $from $flop
    } else {
        lappend bad_source [$flop getName]
    }
    lassign [source_of [[$flop findITerm CLK] getNet] $clock_passes] kind port
    dict set clock_of $flop $port
}
verdict chain_links [expr {![llength $bad_source]}] \
    "[llength $bad_source] scan inputs fed by neither a chain port nor a scan flop [lrange $bad_source 0 4]"

set outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    lassign [source_of [$bterm getNet] $passes] kind from
    dict set outputs $index [expr {$kind eq "inst" ? $from : ""}]
}

set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set starts [expr {[dict exists $first_of $index] ? [dict get $first_of $index] : {}}]
    if {[llength $starts] != 1} {
        verdict chain/$index 0 "scan_in\[$index\] feeds [llength $starts] flops"
        continue
    }
    set flop [lindex $starts 0]
    set members [list $flop]
    set branched 0
    while {[dict exists $next_of $flop]} {
        set following [dict get $next_of $flop]
        if {[llength $following] != 1 || [llength $members] > 100000} {
            set branched 1
            break
        }
        set flop [lindex $following 0]
        lappend members $flop
    }
    incr chained [llength $members]
    set clocks [lsort -unique [lmap member $members {dict get $clock_of $member}]]
    set wanted [expr {$index == 0 ? "host_clk" : "clk"}]
    set last [lindex $members end]

    # A synchronizer's first stage must be followed by the flop that it feeds
    set stray {}
    foreach member $members following [lrange $members 1 end] {
        if {![string match *stage1_q* [$member getName]]} continue
        set feeds {}
        foreach iterm [[[$member findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend feeds [$iterm getInst]
            }
        }
        if {$following eq "" || $following ni $feeds} {
            lappend stray [$member getName]
        }
    }

    verdict chain/$index [expr {!$branched && [dict get $outputs $index] eq $last}] \
        "[llength $members] flops from scan_in\[$index\] to scan_out\[$index\]"
    verdict chain_length/$index [expr {[llength $members] <= $max_chain}] "[llength $members], at most $max_chain"
    verdict chain_clock/$index [expr {$clocks eq $wanted}] "clocks $clocks, planned $wanted"
    verdict chain_synchronizer/$index [expr {![llength $stray]}] \
        "[llength $stray] first stages not followed by their second [lrange $stray 0 2]"
}
verdict chain_cover [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flops in the chains"

# Every scan enable is reached from scan_en through buffers alone, and the
# tree serves nothing else.
set stray_enables {}
set enables 0
foreach cell $cells {
    set pin [$cell findITerm SCE]
    if {$pin eq "NULL"} continue
    incr enables
    lassign [source_of [$pin getNet] $passes] kind from
    if {$kind ne "port" || $from ne "scan_en"} {
        lappend stray_enables [$cell getName]
    }
}
set foreign {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            lappend queue [$output getNet]
        } elseif {$pin_name ne "SCE"} {
            lappend foreign "[$inst getName]/$pin_name"
        }
    }
}
verdict scan_enable [expr {![llength $stray_enables] && ![llength $foreign]}] \
    "$enables enables, [llength $stray_enables] not on scan_en's tree, [llength $foreign] other loads [lrange $foreign 0 4]"

#------------------------------------------------------------------------------
# Layers and supply straps
#------------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend above [$net getName]
            }
        }
    }
}
verdict layers [expr {![llength $above]}] "[llength [lsort -unique $above]] nets with shapes above $top_layer"

# The flow's own layer setting
set handle [open flow/setup.tcl]
set setup_text [read $handle]
close $handle
verdict routing_setting [regexp {set routing_layers \{Metal2-TopMetal1\}} $setup_text] \
    "signal and clock routing from Metal2 to $top_layer in flow/setup.tcl"

# Supply pins of the block on TopMetal1
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend supply_layers "$name:none"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend supply_layers "$name:[[$box getTechLayer] getName]"
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list VDD:$top_layer VSS:$top_layer]}] "block supply pins on $supply_layers"

# At least two straps of each net across every SRAM: TopMetal1 over the
# turned columns, Metal5 over the rows.
dict for {wrapper inst} $sram_of {
    set box [$inst getBBox]
    set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    set layer [expr {$turned ? "TopMetal1" : "Metal5"}]
    set counts {}
    foreach name {VDD VSS} {
        set straps 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                # Over the macro, and along nine tenths of it at least
                if {$turned} {
                    set along [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
                    set crosses [expr {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                                       $along >= 0.9 * [$box dy]}]
                } else {
                    set along [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
                    set crosses [expr {[$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] &&
                                       $along >= 0.9 * [$box dx]}]
                }
                incr straps $crosses
            }
        }
        lappend counts $straps
    }
    verdict straps/$wrapper [expr {[lindex $counts 0] >= 2 && [lindex $counts 1] >= 2}] \
        "$layer straps across: VDD [lindex $counts 0], VSS [lindex $counts 1]"
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
