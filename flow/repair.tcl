#==============================================================================
# repair.tcl : timing repair on the routed, extracted design
#==============================================================================

set ::clock_tree_built 1
# A design filled before its repair is timed with the fill's extraction,
# on the routed database without it
set ::flow_input      $::env(FLOW_DIR)/8_route.odb
set ::flow_parasitics $::env(FLOW_DIR)/8_route
if {[info exists ::env(REPAIR_PARASITICS)]} {
    set ::flow_parasitics $::env(REPAIR_PARASITICS)
}
source flow/setup.tcl
set_sram_hold_margin

set block   [ord::get_db_block]
set reports $results/reports

#------------------------------------------------------------------------------
# Routed timing
#------------------------------------------------------------------------------
set stage route
source flow/report.tcl

# A design filled before its repair may aim its setup further from
# failing (REPAIR_SETUP_MARGIN), so that no endpoint near its limit keeps
# what the fill costs it
set setup_aim [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0.0}]
set setup_worst 1e9
set hold_worst  0.0
foreach scene {func_slow shift_slow} {
    set setup_worst [expr {min($setup_worst, [worst_slack -max -scene $scene])}]
}
foreach scene {func_fast shift_fast func_slow shift_slow} {
    set hold_worst [expr {min($hold_worst, [worst_slack -min -scene $scene])}]
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# Only a design that misses setup or hold is changed, and only for what it
# misses, because the repair times new and changed nets on estimates. Fill
# cells leave room for the new cells and come back once they are placed, and
# the touched nets are routed again from their own global routes.
if {$setup_worst < $setup_aim || $hold_worst < 0.0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            odb::dbInst_destroy $inst
        }
    }

    global_route -start_incremental
    if {$setup_worst < $setup_aim} {
        repair_timing -setup -max_passes 4 -skip_pin_swap {*}[expr {$setup_aim > 0.0 ? "-setup_margin $setup_aim" : ""}]
    }
    if {$hold_worst < 0.0} {
        repair_timing -hold
    }
    detailed_placement
    global_route -end_incremental

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    set route_options [list -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -output_drc $reports/repair_drc.rpt -verbose 1]
    detailed_route {*}$route_options
    puts [format "repair: repaired from %.3f ns setup, %.3f ns hold, and routed again" $setup_worst $hold_worst]
} else {
    puts "repair: nothing to repair"
}

write_db  $results/9_repair.odb
write_def $results/9_repair.def
