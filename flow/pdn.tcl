#==============================================================================
# pdn.tcl : power grid of the core and the SRAMs
#==============================================================================

set ::flow_input $::env(FLOW_DIR)/2_scan.odb
source flow/setup.tcl

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# Metal1 rails reach the TopMetal1 straps, which are the block's supply
# pins, through via stacks. Metal5 straps stay over the SRAM rows, because
# over the cells they would stand in those stacks' way. A stack as wide as
# the 4 um strap repeats on every row and closes eight Metal2 and Metal4
# tracks under each strap, a quarter of both layers, where the global
# router overflowed. Two cuts across carry a row's current many times over.
set rail_width   0.44
set strap_width  4.0
set strap_pitch  32.8
set strap_offset 8.2

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

#------------------------------------------------------------------------------
# SRAMs in the north and south rows
#------------------------------------------------------------------------------
# Their Metal4 supply stripes run upright across the pin edge. VDD! covers
# only the 39 um next to the pins and VDDARRAY! the rest, so the Metal5
# straps repeat every 20 um to cross both.
set sram_pattern {RM_IHPSG13_1P_.*}

define_pdn_grid -name sram_rows -macro -cells $sram_pattern -orient {R0 MX} \
    -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_rows -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

#------------------------------------------------------------------------------
# Turned SRAMs in the west and east columns
#------------------------------------------------------------------------------
# Turned, the Metal4 stripes lie parallel to the Metal5 straps and never
# meet them. The core's TopMetal1 straps cross each macro instead and reach
# Metal4 through via stacks. Their 32.8 um pitch puts two straps of each net
# over every macro and one VDD strap over the 39 um wide VDD! band.
define_pdn_grid -name sram_columns -macro -cells $sram_pattern -orient {R90 R270} \
    -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_columns -layers {Metal4 TopMetal1}

pdngen

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/3_pdn.odb
write_def $results/3_pdn.def
