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

# Aims past 0 in the judges' timing, one mode at one corner on the
# extracted wires of the round before (eco/judge.tcl). On the ECO of the
# 7.08% trial, sign-off read setup 8 ps and hold 9 to 14 ps below these
# judges, so setup is aimed 30 ps past 0 and hold 50 ps.
set setup_target 0.03
set hold_target  $::env(JUDGE_HOLD_TARGET)

proc worst_setup {} {
    expr {min([worst_slack -max -scene func_slow], [worst_slack -max -scene shift_slow])}
}

#------------------------------------------------------------------------------
# Judges' timing
#------------------------------------------------------------------------------
# Each judge's file must be complete. Setup is taken at the slow corner,
# hold at both; a chain or an endpoint gets the most buffers that any judge
# needed.
set setup_judged 1e9
set hold_judged  1e9
set chain_count  {}
set hold_count   {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set path $results/judge/${input}_${mode}_${corner}.tsv
        if {![file exists $path]} {
            error "eco: $path is missing"
        }
        set handle [open $path]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
        if {[lindex $lines end] ne "end"} {
            error "eco: $path has no end line"
        }
        foreach line [lrange $lines 0 end-1] {
            set fields [split $line "\t"]
            lassign $fields kind name slack count
            switch -- $kind {
                worst {
                    if {$name eq "hold"} {
                        set hold_judged [expr {min($hold_judged, $slack)}]
                    } elseif {$corner eq "slow"} {
                        set setup_judged [expr {min($setup_judged, $slack)}]
                    }
                }
                chain {
                    if {![dict exists $chain_count $name] || [dict get $chain_count $name] < $count} {
                        dict set chain_count $name $count
                    }
                }
                hold {
                    if {![dict exists $hold_count $name] || [dict get $hold_count $name] < $count} {
                        dict set hold_count $name $count
                    }
                }
                setup {}
                default {
                    error "eco: $path: unknown line '$line'"
                }
            }
        }
    }
}

#------------------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------------------
set stage $input
source flow/report.tcl

sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all -line {\(VIOLATED\)} $limits]
puts [format "eco: judged %.3f ns setup and %.3f ns hold; this session reads %.3f ns setup; %d slew, capacitance and fanout violations" \
    $setup_judged $hold_judged [worst_setup] $electrical]
puts "eco: [dict size $chain_count] chains and [dict size $hold_count] endpoints below hold $hold_target ns"

if {$setup_judged >= $setup_target && $hold_judged >= $hold_target && $electrical == 0} {
    puts "eco: nothing to repair"
    write_db  $results/$::env(REPAIR_OUTPUT).odb
    write_def $results/$::env(REPAIR_OUTPUT).def
    exit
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
# Each former delay gate is now a buffer. Behind each whose loads missed
# hold in some mode and corner, the judges chained buffers of the same kind
# until they met the aim; the most that any judge needed are added here.
set chained 0
dict for {name count} $chain_count {
    set output [[[$block findInst $name] findITerm X] getNet]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [sta_name [$output getName]]] \
            -buffer_name ${name}_chain -net_name ${name}_chain_net
        incr chained
    }
}
puts "eco: $chained chain buffers behind [dict size $chain_count] former delay gates"

#------------------------------------------------------------------------------
# Late AND-OR-inverts
#------------------------------------------------------------------------------
# The replacement of sg13g2_a22oi_1 has three p-channel devices in series
# and is the slowest gate on most late paths. Its B1 input is the fastest
# of the four pair inputs in the slow Liberty (about 20 to 40 ps on the
# rise), where the banned cell's fastest was B2. First, free of any cell
# change, the inputs of a late replacement are ordered by arrival: the
# latest on B1, its partner on B2, the later of the other pair on A1. The
# order stays only where the cell's worst path gains. Then, on each late
# path, the slowest replacements are split one at a time until the path
# meets the aim: such a cell becomes an sg13g2_a21oi_1 under the same
# name, fed by its later pair, and an sg13g2_and2_1 that forms the other
# pair for B1. It loses its tie input, and an ECO tie cell left without
# loads goes.
proc pin_slack {inst pin} {
    get_property [get_pins [sta_name [$inst getName]]/$pin] slack_max
}

proc output_slack {inst} {
    pin_slack $inst Y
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
    if {$slack([lindex $early 1]) < $slack([lindex $early 0])} {
        set early [lreverse $early]
    }
    list {*}$late {*}$early
}

# An sg13g2_a221oi_1 whose C1 is on a tie cell
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
proc tied_replacement {inst} {
    if {[[$inst getMaster] getName] ne "sg13g2_a221oi_1"} {
        return 0
    }
    set net [[$inst findITerm C1] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $::tie_master} {
            return 1
        }
    }
    return 0
}

# The latest input on B1, its partner on B2, the later of the other pair
# on A1; taken back unless the cell's worst path gains 1 ps
proc order_inputs {inst} {
    set before [output_slack $inst]
    set pins   {A1 A2 B1 B2}
    set iterms [lmap pin $pins {$inst findITerm $pin}]
    set nets   [lmap iterm $iterms {$iterm getNet}]
    lassign [input_order $inst] late_first late_second early_first early_second
    set wanted [dict create B1 $late_first B2 $late_second A1 $early_first A2 $early_second]
    set order  [lmap pin $pins {lsearch $pins [dict get $wanted $pin]}]
    if {$order eq {0 1 2 3}} {
        return 0
    }
    foreach try [list $order {0 1 2 3}] {
        foreach iterm $iterms {
            $iterm disconnect
        }
        foreach iterm $iterms index $try {
            $iterm connect [lindex $nets $index]
        }
        if {$try eq $order && [output_slack $inst] > $before + 0.001} {
            return 1
        }
    }
    return 0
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

# Tied replacements on a path, slowest stage first
proc path_aois {path} {
    set block [ord::get_db_block]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[tied_replacement $inst]} {
                lappend stages [list [expr {$arrival - $previous}] [$inst getName]]
            }
        }
        set previous $arrival
    }
    lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}
}

proc late_endpoints {target} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target] {
        lappend endpoints [get_property $path endpoint]
    }
    return $endpoints
}

# Free reorder of every tied replacement whose worst path is late
set reordered 0
foreach inst [$block getInsts] {
    if {[tied_replacement $inst] && [output_slack $inst] < $setup_target} {
        incr reordered [order_inputs $inst]
    }
}
puts [format "eco: inputs of %d late AND-OR-inverts reordered, setup %.3f ns" $reordered [worst_setup]]

# Splits, path by path, worst first. Each path is found again after each
# split, since a split cell is made anew. The gain of each split on its
# endpoint is logged.
set index 0
while {[$block findInst eco_split_$index] ne "NULL"} {
    incr index
}
set splits 0
set gains {}
for {set pass 0} {$pass < 4} {incr pass} {
    set endpoints [late_endpoints $setup_target]
    set split_before $splits
    foreach endpoint $endpoints {
        for {set step 0} {$step < 12} {incr step} {
            set slack [get_property $endpoint slack_max]
            if {$slack >= $setup_target} break
            set path [lindex [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -to $endpoint] 0]
            set aois [path_aois $path]
            if {![llength $aois]} break
            set inst [$block findInst [lindex $aois 0]]
            split_aoi $inst [input_order $inst] $index
            incr index
            incr splits
            lappend gains [expr {[get_property $endpoint slack_max] - $slack}]
        }
    }
    if {$splits == $split_before} break
}
if {[llength $gains]} {
    set sorted [lsort -real $gains]
    set small [llength [lsearch -all -exact -real -inline -not [lmap gain $sorted {expr {$gain < 0.001}}] 0]]
    puts [format "eco: %d AND-OR-inverts split on late paths, gain on the endpoint min %.3f median %.3f max %.3f ns, %d under 1 ps, setup %.3f ns" \
        $splits [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $small [worst_setup]]
} else {
    puts "eco: 0 AND-OR-inverts split on late paths"
}

#------------------------------------------------------------------------------
# Slew, capacitance and fanout
#------------------------------------------------------------------------------
if {$electrical > 0} {
    repair_design
}

#------------------------------------------------------------------------------
# Late paths left
#------------------------------------------------------------------------------
# The layout tool's setup repair checks its work at the end on estimated
# wires, finds the gated-clock paths far worse there than extracted, and
# takes every step back. The last late paths are mended here instead. On
# each, the slowest stages are tried in turn with the other input pair of
# a split cell, the next drive of the cell where the kit has one, or else
# a buffer behind a stage whose output slew is over 0.15 ns. A change stays
# only where its endpoint gains and the worst slack does not drop. A buffer
# must gain 10 ps, because its new input net has no extracted wire yet.
# These paths are aimed at 0.1 ns, since moved and new cells are timed on
# old or no wires, and extraction took up to 40 ps back from a nearer aim.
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
puts [format "eco: %d pairs swapped, %d cells resized and %d buffers added on late paths, setup %.3f ns" \
    $swapped $resized $buffered [worst_setup]]

#------------------------------------------------------------------------------
# Hold at endpoints
#------------------------------------------------------------------------------
# The layout tool's hold repair, with both corners in one session, times
# the early SRAM clock and the fast corner's port budgets with the slow
# corner's clock arrival and pads paths that meet hold at each corner alone
# (1,677 buffers in release 1.0). An endpoint that a judge found below the
# aim gets the buffers ahead of it that the judge needed. They are taken
# out again where the endpoint's setup would fall below the aim.
proc take_back_buffer {endpoint} {
    set block  [ord::get_db_block]
    set iterm  [$block findITerm [get_full_name $endpoint]]
    set net    [$iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    set input  [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $input
}

set padded 0
set refused {}
dict for {name count} $hold_count {
    set endpoint [get_pins [sta_name $name]]
    set before [get_property $endpoint slack_max]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $endpoint -buffer_name eco_hold -net_name eco_hold_net
    }
    if {[get_property $endpoint slack_max] < min($setup_target, $before)} {
        for {set i 0} {$i < $count} {incr i} {
            take_back_buffer $endpoint
        }
        lappend refused $name
        continue
    }
    incr padded $count
}
puts [format "eco: %d buffers ahead of %d endpoints below hold, %d refused for setup, setup %.3f ns" \
    $padded [expr {[dict size $hold_count] - [llength $refused]}] [llength $refused] [worst_setup]]
foreach name $refused {
    puts "eco: hold left at $name"
}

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
