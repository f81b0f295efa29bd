#==============================================================================
# repair.tcl : timing and electrical repair at the raised capacitance
#==============================================================================

set input $::env(REPAIR_INPUT)
set ::clock_tree_built 1
set ::flow_input      $::env(FLOW_DIR)/$input.odb
set ::flow_parasitics $::env(FLOW_DIR)/$input
source flow/setup.tcl
source eco/setup.tcl
set_sram_hold_margin

set block   [ord::get_db_block]
set reports $results/reports

proc sta_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Setup is aimed 30 ps past 0 and hold 60 ps, for the difference between
# these wires and sign-off's extraction: a trial ECO read +34 ps of hold in
# shift at the fast corner where sign-off read -12 ps
set setup_target 0.03
set hold_target  0.06

proc worst_slacks {} {
    set setup 0.0
    set hold  0.0
    foreach scene {func_slow shift_slow} {
        set setup [expr {min($setup, [worst_slack -max -scene $scene])}]
    }
    foreach scene {func_fast shift_fast func_slow shift_slow} {
        set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
    }
    list $setup $hold
}

#------------------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------------------
set stage $input
source flow/report.tcl

lassign [worst_slacks] setup_worst hold_worst
sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all -line {\(VIOLATED\)} $limits]
puts [format "eco: %.3f ns setup, %.3f ns hold, %d slew, capacitance and fanout violations" \
    $setup_worst $hold_worst $electrical]

if {$setup_worst >= $setup_target && $hold_worst >= $hold_target && $electrical == 0} {
    puts "eco: nothing to repair"
    write_db  $results/$::env(REPAIR_OUTPUT).odb
    write_def $results/$::env(REPAIR_OUTPUT).def
    return
}

# Fill cells leave room for new and resized cells, every other cell is
# locked while these are legalized, and only the nets of changed cells are
# routed again
set placed [placement_record]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

#------------------------------------------------------------------------------
# Hold chains
#------------------------------------------------------------------------------
# Each former delay gate is now a buffer. Where its loads miss hold by the
# margin in some mode and corner, buffers of the same kind are chained
# behind it one at a time, at most 12.
set delay_gates [read_kit_list $results/eco_delay_gates.txt]
set chained 0
foreach name $delay_gates {
    set output [[[$block findInst $name] findITerm X] getNet]
    set pin [get_pins -of_objects [get_cells [sta_name $name]] -filter "direction == output"]
    set count 0
    while {[get_property $pin slack_min] < $hold_target && $count < 12} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [sta_name [$output getName]]] \
            -buffer_name ${name}_chain -net_name ${name}_chain_net
        incr count
        incr chained
    }
}
puts "eco: $chained chain buffers behind [llength $delay_gates] former delay gates"

#------------------------------------------------------------------------------
# Late AND-OR-inverts
#------------------------------------------------------------------------------
# The replacement of sg13g2_a22oi_1 has three p-channel devices in series
# and is the slowest gate on most late paths. Where its output is late, it
# becomes an sg13g2_a21oi_1 under the same name, fed by its later pair of
# inputs, and an sg13g2_and2_1 that forms the other pair for B1. The cell
# loses its tie input, and an ECO tie cell left without loads goes.
proc pin_slack {inst pin} {
    get_property [get_pins [sta_name [$inst getName]]/$pin] slack_max
}

# Input pins of a late cell: the later pair first, its later input first
proc input_order {inst} {
    foreach pin {A1 A2 B1 B2} {
        set slack($pin) [pin_slack $inst $pin]
    }
    set pairs {{A1 A2} {B1 B2}}
    if {min($slack(B1), $slack(B2)) < min($slack(A1), $slack(A2))} {
        set pairs [lreverse $pairs]
    }
    lassign $pairs late early
    if {$slack([lindex $late 1]) < $slack([lindex $late 0])} {
        set late [lreverse $late]
    }
    list {*}$late {*}$early
}

proc split_aoi {inst order index} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    foreach pin {A1 A2 B1 B2} {
        set net($pin) [[$inst findITerm $pin] getNet]
    }
    set output  [[$inst findITerm Y] getNet]
    set tie_net [[$inst findITerm C1] getNet]
    set name    [$inst getName]
    lassign [$inst getLocation] x y
    set orient  [$inst getOrient]
    odb::dbInst_destroy $inst
    if {[llength [$tie_net getITerms]] == 1 && [string match eco_tie_net_* [$tie_net getName]]} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set gate [odb::dbInst_create $block [$db findMaster sg13g2_a21oi_1] $name]
    set pair [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] eco_split_$index]
    set pair_net [odb::dbNet_create $block eco_split_net_$index]
    foreach cell [list $gate $pair] {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    lassign $order late_first late_second early_first early_second
    [$gate findITerm A1] connect $net($late_first)
    [$gate findITerm A2] connect $net($late_second)
    [$gate findITerm B1] connect $pair_net
    [$gate findITerm Y]  connect $output
    [$pair findITerm A]  connect $net($early_first)
    [$pair findITerm B]  connect $net($early_second)
    [$pair findITerm X]  connect $pair_net
}

# Only the replacements are split: an sg13g2_a221oi_1 whose C1 is on a tie
# cell. Every choice is made on the timing before the first split.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set late_aoi {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_a221oi_1"} continue
    set tie_net [[$inst findITerm C1] getNet]
    if {$tie_net eq "NULL"} continue
    set tied 0
    foreach iterm [$tie_net getITerms] {
        if {[[$iterm getInst] getMaster] eq $tie_master} {
            set tied 1
        }
    }
    if {$tied && [pin_slack $inst Y] < $setup_target} {
        lappend late_aoi [list $inst [input_order $inst]]
    }
}
set index 0
while {[$block findInst eco_split_$index] ne "NULL"} {
    incr index
}
foreach item $late_aoi {
    split_aoi {*}$item $index
    incr index
}
puts "eco: [llength $late_aoi] late AND-OR-inverts split"

#------------------------------------------------------------------------------
# Repair of what is left
#------------------------------------------------------------------------------
# Hold repair with both corners in one session times the early SRAM clock
# wrongly and pads SRAM inputs that meet hold at each corner alone, so the
# nets into the SRAMs are held out of it.
lassign [worst_slacks] setup_left hold_left
if {$electrical > 0} {
    repair_design
}
if {$setup_left < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -max_passes 4 -skip_pin_swap -skip_last_gasp
}
if {$hold_left < $hold_target} {
    set sram_inputs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sram_inputs [sta_name [[$iterm getNet] getName]]
            }
        }
    }
    set sram_nets [get_nets [lsort -unique $sram_inputs]]
    set_dont_touch $sram_nets
    repair_timing -hold -hold_margin $hold_target
    unset_dont_touch $sram_nets
}

#------------------------------------------------------------------------------
# Late paths left
#------------------------------------------------------------------------------
# The layout tool's setup repair checks its work at the end on estimated
# wires, finds the gated-clock paths far worse there than extracted, and
# takes every step back. The last late paths are mended here instead. On
# each, the slowest stages are tried in turn: the other pair of inputs on
# a split cell, the next drive of the cell where the kit has one, or else a
# buffer behind a stage whose output slew is over 0.15 ns. A change stays only where its endpoint gains and the
# worst slack does not drop; a buffer must gain 10 ps, because its new
# input net has no extracted wire yet. These paths are aimed at 0.1 ns,
# since moved and new cells are timed on old or no wires, and extraction
# took up to 40 ps back from a nearer aim.
set late_target 0.1
set drives {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> family size] && [$master getName] ni $banned_cells} {
            dict lappend drives $family $size
        }
    }
}

proc next_drive {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size] || ![dict exists $::drives $family]} {
        return ""
    }
    foreach larger [lsort -integer [dict get $::drives $family]] {
        if {$larger > $size} {
            return ${family}_$larger
        }
    }
    return ""
}

# Output pins of a path's stages, slowest first
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match {*gcp*} $master] && ![string match {*tie*} $master]} {
                lappend stages [list [expr {$arrival - $previous}] $pin]
            }
        }
        set previous $arrival
    }
    lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}
}

proc setup_worst_slack {} {
    expr {min([worst_slack -max -scene func_slow], [worst_slack -max -scene shift_slow])}
}

# A buffer behind the pin's cell, taken out again unless it gains
proc try_buffer {pin endpoint slack worst} {
    set block  [ord::get_db_block]
    set driver [$block findITerm [get_full_name $pin]]
    set net    [$driver getNet]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -buffer_name eco_late -net_name eco_late_net]
    if {[get_property $endpoint slack_max] > $slack + 0.01 && [setup_worst_slack] >= $worst} {
        return 1
    }
    set buffer [$block findInst [get_full_name $buffer]]
    set input  [[$buffer findITerm A] getNet]
    $driver disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input
    $driver connect $net
    return 0
}

# The two input pairs of a split cell trade places, and trade back unless
# the endpoint gains
proc try_pair_swap {pin endpoint slack worst} {
    set block [ord::get_db_block]
    set pair  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set gate  ""
    foreach iterm [[[$pair findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $pair} {
            set gate [$iterm getInst]
        }
    }
    set pins [list [$gate findITerm A1] [$gate findITerm A2] [$pair findITerm A] [$pair findITerm B]]
    set nets [lmap iterm $pins {$iterm getNet}]
    foreach order [list {2 3 0 1} {0 1 2 3}] {
        foreach iterm $pins {
            $iterm disconnect
        }
        foreach iterm $pins index $order {
            $iterm connect [lindex $nets $index]
        }
        if {$order eq {2 3 0 1} && [get_property $endpoint slack_max] > $slack + 0.002 && [setup_worst_slack] >= $worst} {
            return 1
        }
    }
    return 0
}

set resized 0
set buffered 0
set swapped 0
for {set pass 0} {$pass < 10} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $late_target]
    set gained 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set slack [get_property $endpoint slack_max]
        foreach pin [lrange [path_stages $path] 0 7] {
            if {$slack >= $late_target} break
            set worst  [setup_worst_slack]
            set cell   [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set larger [next_drive $master]
            if {[string match eco_split_* [get_full_name $cell]] && [try_pair_swap $pin $endpoint $slack $worst]} {
                incr swapped
                incr gained
            } elseif {$larger ne ""} {
                replace_cell $cell $larger
                if {[get_property $endpoint slack_max] > $slack + 0.002 && [setup_worst_slack] >= $worst} {
                    incr resized
                    incr gained
                } else {
                    replace_cell $cell $master
                }
            } elseif {[get_property $pin slew_max] > 0.15 && [try_buffer $pin $endpoint $slack $worst]} {
                incr buffered
                incr gained
            }
            set slack [get_property $endpoint slack_max]
        }
    }
    if {!$gained} break
}
lassign [worst_slacks] setup_left hold_left
puts [format "eco: %d pairs swapped, %d cells resized and %d buffers added on late paths, setup %.3f ns" \
    $swapped $resized $buffered $setup_left]

#------------------------------------------------------------------------------
# Placement and routing of what changed
#------------------------------------------------------------------------------
legalize_only [changed_cells $placed]

set changed [changed_cells $placed]
puts "eco: [release_wires $changed] nets of [llength $changed] changed cells to route again"
global_route -end_incremental -congestion_report_file $reports/${input}_repair_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set route_options [list -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $reports/${input}_repair_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $reports/${input}_repair_antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $reports/${input}_repair_antenna.rpt]
}
puts "eco: repaired, routed again, $antennas antenna violations"

write_db  $results/$::env(REPAIR_OUTPUT).odb
write_def $results/$::env(REPAIR_OUTPUT).def
