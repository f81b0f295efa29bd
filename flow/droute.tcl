#==============================================================================
# droute.tcl : fill cells, detailed routing and antenna repair
#==============================================================================

set ::clock_tree_built 1
set ::flow_input $::env(FLOW_DIR)/7_groute.odb
source flow/setup.tcl
set_sram_hold_margin

set reports $results/reports
file mkdir $reports

#------------------------------------------------------------------------------
# Fill cells
#------------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b. Placed before
# detailed routing, they leave the router nothing to mend.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $reports/droute_drc.rpt -verbose 1]
detailed_route {*}$route_options

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# A second route follows only if the routed design still breaks a rule
set antennas [check_antennas -report_file $reports/droute_antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $reports/droute_antenna.rpt]
}
puts "droute: $antennas antenna violations"

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db      $results/8_route.odb
write_def     $results/8_route.def
write_verilog $results/8_route.v
