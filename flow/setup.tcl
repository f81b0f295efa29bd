#==============================================================================
# setup.tcl : libraries, design, modes and wire models
#==============================================================================
# Sourced by every stage with ::flow_input set to a netlist (.v) or a
# database (.odb) of the stage before.

set top     onagadori_dsp
# Cell views and technology are the flow platform's, which sign-off reads
# too; its tech LEF names the via rules that the DEF cites. The SRAMs'
# views come from the kit.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set results $::env(FLOW_DIR)

set_thread_count $::env(FLOW_THREADS)

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
# Slow for setup at 1.08 V and 125 C, fast for hold. The SRAMs' fast view
# is characterised at -55 C, the nearest to the cells' -40 C.
define_corners slow fast

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
dict for {corner views} $corner_views {
    lassign $views cell_view sram_view
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_view.lib
    foreach sram $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
    }
}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
if {[file extension $::flow_input] eq ".odb"} {
    read_db $::flow_input
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_verilog $::flow_input
    link_design $top
}

#------------------------------------------------------------------------------
# Modes and scenes
#------------------------------------------------------------------------------
set sdc_file $::env(FLOW_SDC)
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc_file
}
unset ::SIGNOFF_MODE

dict for {corner views} $corner_views {
    lassign $views cell_view sram_view
    set libraries [list sg13g2_stdcell_$cell_view]
    foreach sram $srams {
        lappend libraries ${sram}_$sram_view
    }
    foreach mode {func shift} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
}

#------------------------------------------------------------------------------
# Wires
#------------------------------------------------------------------------------
source $platform/setRC.tcl

# Signals route from Metal2 to TopMetal1; TopMetal2 belongs to the chip.
# The floorplan sets these once it has made the tracks.
set routing_layers {Metal2-TopMetal1}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $routing_layers -clock $routing_layers
}

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------
# Clock gates come only from the RTL's wrapper, and no latch is wanted
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
