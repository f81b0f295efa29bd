#==============================================================================
# groute.tcl : global routing, repair and antenna diodes
#==============================================================================

set ::clock_tree_built 1
set ::flow_input $::env(FLOW_DIR)/6_cts.odb
source flow/setup.tcl
set_sram_hold_margin

set reports $results/reports
file mkdir $reports

#------------------------------------------------------------------------------
# Layer capacity
#------------------------------------------------------------------------------
# Cells' pins crowd Metal2 and their access crowds Metal3. Holding back
# half of Metal2 and 35% of Metal3 spreads the routes upward and leaves the
# detailed router room at the pins. With 30% held back on Metal3 the global
# router packs the middle of the core above what detailed routing can fill.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------
# The congestion map lists every gcell edge over its adjusted capacity
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -max_passes 4 -skip_pin_swap
repair_timing -hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# Diodes keep 30% below the ratios, because detailed routing lengthens the
# wires that the global routes foretell.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db  $results/7_groute.odb
write_def $results/7_groute.def

set stage groute
source flow/report.tcl
