#==============================================================================
# judge.tcl : timing of an ECO stage in one mode at one corner
#==============================================================================
# JUDGE_INPUT names the stage, JUDGE_MODE and JUDGE_CORNER the mode and the
# corner. The session loads only that corner's views and wires and only that
# mode's constraints, as sign-off does: with both corners in one session the
# port budgets and the SRAM clock of the fast corner took the slow corner's
# clock arrival, and the layout tool's hold repair padded paths that meet
# hold at each corner alone. The repair stage reads what this writes.
#
# Output, $FLOW_DIR/judge/INPUT_MODE_CORNER.tsv, one item a line:
#   worst    setup|hold  SLACK
#   setup    ENDPOINT    SLACK            endpoints below the late aim
#   hold     ENDPOINT    SLACK BUFFERS    endpoints below the hold aim, and
#                                         the buffers ahead of each that
#                                         this session needed to reach it
#   chain    GATE        SLACK BUFFERS    the same behind each former delay
#                                         gate's output
#   end                                   the last line of a whole file

set input  $::env(JUDGE_INPUT)
set mode   $::env(JUDGE_MODE)
set corner $::env(JUDGE_CORNER)
set ::clock_tree_built 1

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set results  $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# The views of flow/setup.tcl, one corner of them
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner] || $mode ni {func shift}} {
    error "judge: unknown mode '$mode' or corner '$corner'"
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_db $results/$input.odb
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLOW_SDC)
unset ::SIGNOFF_MODE
read_spef $results/${input}_$corner.spef

# The flow's hold margin at the SRAM clocks (flow/setup.tcl)
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clocks [get_pins "[$inst getName]/A_CLK"]
    }
}
set_clock_uncertainty -hold 0.15 $sram_clocks

# In shift the two clocks are timed as one (constraints, section
# Crossings). On the host FIFO words of a trial ECO, sign-off read hold from
# host_clk to clk 72 to 79 ps below this session, whose own extraction gives
# the clk tree's top nets less delay; both read hold within 14 ps elsewhere.
# Hold from host_clk to clk in shift is therefore judged with that much more
# than the constraints' 50 ps of uncertainty.
if {$mode eq "shift"} {
    set_clock_uncertainty -hold [expr {0.05 + $::env(JUDGE_CROSSING_MARGIN)}] \
        -from [get_clocks host_clk] -to [get_clocks clk]
}

# The late aim of eco/repair.tcl's last loop, and the hold aim that the
# repair shares (eco/eco.mk)
set late_target 0.1
set hold_target $::env(JUDGE_HOLD_TARGET)
set most        12

proc sta_name {name} {
    string map {[ \\[ ] \\]} $name
}

file mkdir $results/judge
set out [open $results/judge/${input}_${mode}_${corner}.tsv w]
puts $out "worst\tsetup\t[format %.4f [worst_slack -max]]"
puts $out "worst\thold\t[format %.4f [worst_slack -min]]"

#------------------------------------------------------------------------------
# Setup
#------------------------------------------------------------------------------
set late 0
if {$corner eq "slow"} {
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $late_target] {
        set endpoint [get_property $path endpoint]
        puts $out "setup\t[get_full_name $endpoint]\t[format %.4f [get_property $path slack]]"
        incr late
    }
}

#------------------------------------------------------------------------------
# Hold chains behind the former delay gates
#------------------------------------------------------------------------------
# Buffers of the kind the repair adds are chained behind the gate's output
# here, one at a time, until its loads meet the aim. Nothing is written to
# the database: only the count goes to the repair.
set chains 0
set block [ord::get_db_block]
foreach name [split [string trim [exec cat $results/eco_delay_gates.txt]] "\n"] {
    set inst [$block findInst $name]
    set pin  [get_pins -of_objects [get_cells [sta_name $name]] -filter "direction == output"]
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_target} continue
    # The chain so far: the gate drives the first buffer of its chain
    set net [[[$inst findITerm X] getNet] getName]
    set count 0
    while {[get_property $pin slack_min] < $hold_target && $count < $most} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [sta_name $net]] \
            -buffer_name judge_chain -net_name judge_chain_net
        incr count
    }
    puts $out "chain\t$name\t[format %.4f $slack]\t$count"
    incr chains
}

#------------------------------------------------------------------------------
# Hold at endpoints
#------------------------------------------------------------------------------
# Registers and SRAM pins below the aim get buffers ahead of them, one at a
# time, until they meet it. Ports are the chip's and are left to it.
set early 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_target] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set slack [get_property $endpoint slack_min]
    if {$slack >= $hold_target} continue
    set name [get_full_name $endpoint]
    set count 0
    while {[get_property $endpoint slack_min] < $hold_target && $count < $most} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $endpoint \
            -buffer_name judge_hold -net_name judge_hold_net
        incr count
    }
    puts $out "hold\t$name\t[format %.4f $slack]\t$count"
    incr early
}
puts $out "end"
close $out
puts [format "judge: %s %s %s: %d late endpoints, %d chains and %d endpoints below hold %.3f ns" \
    $input $mode $corner $late $chains $early $hold_target]
