#==============================================================================
# views_sdc.tcl : stand-alone constraints of one mode
#==============================================================================

set top      [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "onagadori_dsp"}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set views    $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)

set_thread_count $::env(FLOW_THREADS)

#------------------------------------------------------------------------------
# Corners and parasitics
#------------------------------------------------------------------------------
# All three corners are loaded, so that the register that stands for the
# mean clock arrival is the one nearest the mean at every corner.
define_corners slow typ fast
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C _slow}
    typ  {typ_1p20V_25C   typ_1p20V_25C   ""}
    fast {fast_1p32V_m40C fast_1p32V_m55C _fast}
}
dict for {corner views_of} $corner_views {
    lassign $views_of cell_view sram_view suffix
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_view.lib
    foreach sram $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
    }
}

read_db $::env(VIEW_DB)

dict for {corner views_of} $corner_views {
    read_spef -corner $corner $::env(VIEW_SPEF)[lindex $views_of 2].spef
}

#------------------------------------------------------------------------------
# Committed constraints
#------------------------------------------------------------------------------
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLOW_SDC)

#------------------------------------------------------------------------------
# Stand-alone copy
#------------------------------------------------------------------------------
# The register that the helper chose for each port budget stays in the copy
# as its -reference_pin, so the copy reads without the helper.
write_sdc -digits 6 $views/${top}_$mode.sdc

#------------------------------------------------------------------------------
# Reference slacks
#------------------------------------------------------------------------------
# The load check compares the copy's slacks with these
set handle [open $views/logs/${top}_${mode}_slacks.txt w]
foreach corner {slow typ fast} {
    puts $handle [format "%s %.4f %.4f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $handle

# Mean register clock arrival, from which the port budgets count
set handle [open $views/logs/clock_mean_$mode.txt w]
foreach clock {clk host_clk} {
    foreach corner {slow typ fast} {
        puts $handle [format "%-8s %-4s %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $handle
puts "views_sdc: $mode written to $views/${top}_$mode.sdc"
