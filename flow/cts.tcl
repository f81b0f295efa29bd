#==============================================================================
# cts.tcl : clock trees, early SRAM clock and repair
#==============================================================================

set ::flow_input $::env(FLOW_DIR)/5_place.odb
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Register trees
#------------------------------------------------------------------------------
# The SRAM clock pins leave clk while the register trees are built, because
# the tree builder would balance them with the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        $pin disconnect
        lappend sram_pins $pin
    }
}

estimate_parasitics -placement

# Leaves drive at most the kit's fanout limit of 8
set cts_options {-sink_clustering_size 8}
flow_hook cts_options
clock_tree_synthesis {*}$cts_options

# Port budgets count from the mean register clock from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

#------------------------------------------------------------------------------
# SRAM clock
#------------------------------------------------------------------------------
# The ten SRAM clock pins get a tree of their own, which starts beside the
# clk port and leads the mean register clock by 0.34 to 0.90 ns once routed.
# On placement estimates the register tree lacks the wire that routing adds
# to it, so the lead is set 0.1 ns below the window's middle here.
set sram_lead      0.5
set lead_tolerance 0.1

set port [$block findBTerm clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y

set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] sram_clock_root]
$root setLocation $port_x [expr {$port_y + 30 * $dbu}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net

set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$root findITerm X] connect $sram_net
foreach pin $sram_pins {
    $pin connect $sram_net
}
global_connect
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -clk_nets sram_clock {*}$cts_options
estimate_parasitics -placement

# Mean of the early and late arrival at each SRAM clock pin, slow corner
proc sram_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [sram_clock_pins] {
        sta::with_output_to_variable text {
            report_arrival -scene func_slow -digits 4 $pin
        }
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "cts: no clk arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    expr {$sum / $count}
}

# Buffers ahead of the SRAM root delay the whole SRAM tree until its lead
# comes within the tolerance.
set register_mean [mean_clock_arrival clk func_slow]
set lead [expr {$register_mean - [sram_clock_mean]}]
set stages 0
while {$lead > $sram_lead + $lead_tolerance && $stages < 8} {
    incr stages
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins sram_clock_root/A] \
        -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 20}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    detailed_placement
    estimate_parasitics -placement
    set lead [expr {$register_mean - [sram_clock_mean]}]
}
puts [format "cts: SRAM clock %.3f ns ahead of the mean register clock %.3f ns, %d delay stages" \
    $lead $register_mean $stages]
if {abs($lead - $sram_lead) > $lead_tolerance} {
    error [format "cts: the SRAM clock lead of %.3f ns is off the planned %.1f ns" $lead $sram_lead]
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
set_sram_hold_margin

repair_design
repair_timing -setup -max_passes 4 -skip_pin_swap
repair_timing -hold
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db  $results/6_cts.odb
write_def $results/6_cts.def

set stage cts
source flow/report.tcl
