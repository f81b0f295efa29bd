#==============================================================================
# picture.tcl : small picture of the layout
#==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the dense supply grid. At 2000 pixels
# across the cells are large enough to be drawn. PICTURE_LAYER, where set,
# draws that routing layer alone, with its wires and fill.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_LAYER)]} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        if {$layer ne $::env(PICTURE_LAYER)} {
            lappend options -display_option [list Layers/$layer false]
        }
    }
} else {
    lappend options -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false}
}
save_image -width 2000 {*}$options $::env(PICTURE)
