#==============================================================================
# final.tcl : ECO database, netlists and parasitics
#==============================================================================

set input $::env(FINAL_INPUT)
set ::clock_tree_built 1
set ::flow_input      $::env(FLOW_DIR)/$input.odb
set ::flow_parasitics $::env(FLOW_DIR)/$input
source flow/setup.tcl
source eco/setup.tcl

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db      $results/eco_final.odb
write_def     $results/eco_final.def
write_verilog $results/eco_final.v
foreach suffix {"" _slow _fast} {
    file copy -force $results/$input$suffix.spef $results/eco_final$suffix.spef
}

set stage eco_final
source flow/report.tcl

#------------------------------------------------------------------------------
# Functional netlist
#------------------------------------------------------------------------------
# Without the chain outputs, as the frozen design's copy for the
# equivalence check
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/eco_final_func.v
