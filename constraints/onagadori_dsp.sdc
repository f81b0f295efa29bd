#==============================================================================
# onagadori_dsp.sdc : timing constraints for func and shift
#==============================================================================

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "onagadori_dsp.sdc: unknown mode '$mode'"
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
if {$mode eq "func"} {
    set clk_period      8.0
    set host_period     12.5
    set clk_setup_unc   0.25
    set host_setup_unc  0.35
} else {
    set clk_period      40.0
    set host_period     40.0
    set clk_setup_unc   0.35
    set host_setup_unc  0.35
}
set hold_unc 0.05

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

set_clock_uncertainty -setup $clk_setup_unc  [get_clocks clk]
set_clock_uncertainty -setup $host_setup_unc [get_clocks host_clk]
set_clock_uncertainty -hold  $hold_unc       [get_clocks {clk host_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Test control
#------------------------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode: test logic is idle, reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every flop loads its functional input
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
    # Shift holds only test_mode, which bypasses the reset synchronizers.
    # scan_en stays live so that its tree and its fall before capture are timed.
    set_case_analysis 1 [get_ports test_mode]
}

#------------------------------------------------------------------------------
# Design rules
#------------------------------------------------------------------------------
set_max_fanout 8 [current_design]

#------------------------------------------------------------------------------
# Port groups
#------------------------------------------------------------------------------
set clock_ports   [get_ports {clk host_clk}]
set reset_ports   [get_ports {rst_n host_rst_n}]
set host_inputs   [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs  [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set audio_inputs  [get_ports {aud_in*_data[*] aud_in*_valid aud_out*_ready}]
set audio_outputs [get_ports {aud_in*_ready aud_out*_data[*] aud_out*_valid}]
set status_ports  [get_ports {sts_irq sts_run sts_halt sts_err}]
set scan_inputs   [get_ports {scan_in[*]}]
set host_scan_in  [get_ports {scan_in[0]}]
set host_scan_out [get_ports {scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set test_inputs   [get_ports {scan_en test_mode}]

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports host_rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $host_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $audio_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs

set_load 0.020 [get_ports host_*]
set_load 0.010 [get_ports aud_*]
set_load 0.010 [get_ports {clk rst_n}]
set_load 0.010 $status_ports
set_load 0.010 [get_ports scan_*]
set_load 0.010 [get_ports test_mode]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
# The helper turns each budget into one counted from the mean register clock
# once the tree is built, and leaves a plain clock before that.
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival host_clk]

if {$mode eq "func"} {
    set host_in_max   6.0
    set host_out_max  6.5
    set audio_in_max  3.2
    set audio_out_max 3.6
    set status_max    4.0
} else {
    set host_in_max   16.0
    set host_out_max  16.0
    set audio_in_max  16.0
    set audio_out_max 16.0
    set status_max    16.0
}

#------------------------------------------------------------------------------
# Host link, host_clk
#------------------------------------------------------------------------------
set_input_delay  {*}$host_edge -max $host_in_max  $host_inputs
set_input_delay  {*}$host_edge -min 0.0           $host_inputs
set_output_delay {*}$host_edge -max $host_out_max $host_outputs
set_output_delay {*}$host_edge -min 0.0           $host_outputs

#------------------------------------------------------------------------------
# Audio streams, clk
#------------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max $audio_in_max  $audio_inputs
set_input_delay  {*}$core_edge -min 0.0            $audio_inputs
set_output_delay {*}$core_edge -max $audio_out_max $audio_outputs
set_output_delay {*}$core_edge -min 0.0            $audio_outputs

#------------------------------------------------------------------------------
# Status, clk
#------------------------------------------------------------------------------
set_output_delay {*}$core_edge -max $status_max $status_ports
set_output_delay {*}$core_edge -min 0.0         $status_ports

#------------------------------------------------------------------------------
# Scan ports
#------------------------------------------------------------------------------
# Chain 0 holds the host_clk flops, chains 1 to 9 the clk flops. In func
# the chain ports keep the shift budget's share of the period, two fifths.
if {$mode eq "func"} {
    set host_scan_max [expr {0.4 * $host_period}]
    set core_scan_max [expr {0.4 * $clk_period}]
} else {
    set host_scan_max 16.0
    set core_scan_max 16.0
}
set_input_delay  {*}$host_edge -max $host_scan_max $host_scan_in
set_input_delay  {*}$host_edge -min 0.0            $host_scan_in
set_output_delay {*}$host_edge -max $host_scan_max $host_scan_out
set_output_delay {*}$host_edge -min 0.0            $host_scan_out
set_input_delay  {*}$core_edge -max $core_scan_max $core_scan_in
set_input_delay  {*}$core_edge -min 0.0            $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_max $core_scan_out
set_output_delay {*}$core_edge -min 0.0            $core_scan_out

# scan_en reaches flops of both clocks, so it is timed against each.
if {$mode eq "shift"} {
    set_input_delay {*}$core_edge -max 16.0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0  [get_ports scan_en]
    set_input_delay {*}$host_edge -max 16.0 [get_ports scan_en] -add_delay
    set_input_delay {*}$host_edge -min 0.0  [get_ports scan_en] -add_delay
    set_input_delay {*}$core_edge -max 16.0 [get_ports test_mode]
    set_input_delay {*}$core_edge -min 0.0  [get_ports test_mode]
}

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------
# In shift the synchronizers are bypassed and the tester drives each reset
# as a plain input of its own clock.
if {$mode eq "shift"} {
    set_input_delay {*}$core_edge -max 16.0 [get_ports rst_n]
    set_input_delay {*}$core_edge -min 0.0  [get_ports rst_n]
    set_input_delay {*}$host_edge -max 16.0 [get_ports host_rst_n]
    set_input_delay {*}$host_edge -min 0.0  [get_ports host_rst_n]
}

if {$mode eq "func"} {
    # A reference edge only, so that no input stands without a delay. The
    # bound below replaces the clock relation.
    set_input_delay -clock clk      0.0 [get_ports rst_n]
    set_input_delay -clock host_clk 0.0 [get_ports host_rst_n]
    # Both resets come from outside at any time and enter through two-flop
    # synchronizers, so only their wire and buffer delay is bounded.
    set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
    # An asynchronous assertion has no hold relation to either clock.
    set_false_path -hold -from $reset_ports
}

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
# In func the clocks are asynchronous. Only Gray pointers into two-flop
# synchronizers, FIFO words qualified by them and synchronized reset requests
# cross, so each path is bounded to one core period in place of a clock
# relation. In shift the tester drives both clocks in phase at 40 ns, so
# paths between them are timed as ordinary paths there.
if {$mode eq "func"} {
    # Core to host crossings, bounded as above
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
    # Host to core crossings, bounded as above
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
}
