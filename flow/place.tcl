#==============================================================================
# place.tcl : repair and legal placement
#==============================================================================

set ::flow_input $::env(FLOW_DIR)/4_global.odb
source flow/setup.tcl

#------------------------------------------------------------------------------
# Ports and electrical repair
#------------------------------------------------------------------------------
estimate_parasitics -placement

buffer_ports

# scan_en and test_mode are constant in func, so their nets are named for
# repair explicitly; scan_en thus gets a buffer tree of its own.
repair_design -case_ports

#------------------------------------------------------------------------------
# Legal placement and setup repair
#------------------------------------------------------------------------------
detailed_placement
improve_placement

# Setup repair sizes and buffers but keeps the synthesized logic and its pin
# order, so that the routed netlist stays within reach of the equivalence
# check. Rebuilt cones left it without an answer after 48 minutes.
estimate_parasitics -placement
repair_timing -setup -max_passes 4 -skip_pin_swap
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db      $results/5_place.odb
write_def     $results/5_place.def
write_verilog $results/5_place.v

source flow/report.tcl
