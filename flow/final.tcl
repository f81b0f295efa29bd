#==============================================================================
# final.tcl : final database, netlists and parasitics
#==============================================================================

set ::clock_tree_built 1
set ::flow_input      $::env(FLOW_DIR)/9_repair.odb
set ::flow_parasitics $::env(FLOW_DIR)/9_repair
source flow/setup.tcl

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db      $results/10_final.odb
write_def     $results/10_final.def
write_verilog $results/10_final.v
foreach suffix {"" _slow _fast} {
    file copy -force $results/9_repair$suffix.spef $results/10_final$suffix.spef
}

set stage final
source flow/report.tcl

#------------------------------------------------------------------------------
# Functional netlist
#------------------------------------------------------------------------------
# The chain outputs leave this copy, which the equivalence check compares
# with scan_en held low against RTL whose scan_out is tied low.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/10_final_func.v
