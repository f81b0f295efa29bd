#==============================================================================
# global.tcl : first global placement and scan stitching
#==============================================================================

set ::flow_input $::env(FLOW_DIR)/3_pdn.odb
source flow/setup.tcl

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------
set density 0.65

estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $density

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
source flow/chains.tcl

write_db  $results/4_global.odb
write_def $results/4_global.def
