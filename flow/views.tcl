#==============================================================================
# views.tcl : abstract, constraints and one Liberty view a session
#==============================================================================
# VIEW_STEP is abstract, or the corner of the Liberty view (slow, typ, fast).
# Each corner gets a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output.

set top      onagadori_dsp
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set results  $::env(FLOW_DIR)
set views    $::env(VIEW_DIR)
set step     $::env(VIEW_STEP)

set_thread_count $::env(FLOW_THREADS)

#------------------------------------------------------------------------------
# Libraries of one corner
#------------------------------------------------------------------------------
set corner_views {
    abstract {slow_1p08V_125C slow_1p08V_125C}
    slow     {slow_1p08V_125C slow_1p08V_125C}
    typ      {typ_1p20V_25C   typ_1p20V_25C}
    fast     {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $step] cell_view sram_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}

read_db $results/10_final.odb
source $platform/setRC.tcl

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# The views' SDC has no set_driving_cell, so that no arc holds the delay of
# the port drivers that the block's own constraints assume.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $views/${top}_views.sdc
# The typical view takes the extraction as it is, the others their corner's
# scaled copy
set spef [expr {$step in {slow fast} ? "$results/10_final_$step.spef" : "$results/10_final.spef"}]
read_spef $spef

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
if {$step eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_sdc $views/${top}_func.sdc
} else {
    write_timing_model -library_name ${top}_$cell_view $views/${top}_$cell_view.lib
}
