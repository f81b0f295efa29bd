#==============================================================================
# fill.tcl : metal fill of a routed database
#==============================================================================
# FILL_INPUT and FILL_OUTPUT name the databases without their extension,
# FILL_KEEPOUTS the rectangles around near-critical wires. Front-end fill
# follows in the GDS (flow/fill.py).

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FILL_INPUT).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
# No fill within 1 um of an SRAM outline (0.6 um here and the fill's own
# 0.42 um spacing beyond) on the layers that each design keeps clear, and
# none on Metal2 to Metal4 in the pin window along the south edge
# (doc/integration.rst, section 3.3). The block keeps every layer clear over
# its SRAMs, as in release 1.2. The ECO and the derivative fill Metal5 and
# TopMetal1 over them, since the SRAMs' layouts and abstracts end at
# Metal4. The ECO has the block's top, so FILL_DESIGN names it.
set top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "onagadori_dsp"}]
set design [expr {[info exists ::env(FILL_DESIGN)] ? $::env(FILL_DESIGN) : $top}]
set settings {
    onagadori_dsp     {sram_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} pin_window {742 1670}}
    onagadori_dsp_eco {sram_layers {Metal1 Metal2 Metal3 Metal4}                        pin_window {742 1670}}
    onagadori_dsp_l4  {sram_layers {Metal1 Metal2 Metal3 Metal4}                        pin_window {440 2215}}
}
set sram_layers [dict get $settings $design sram_layers]
lassign [dict get $settings $design pin_window] pin_west pin_east

set margin [expr {round(0.6 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list $sram_layers \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
lappend keepouts [list {Metal2 Metal3 Metal4} [expr {$pin_west * $dbu}] [$die yMin] [expr {$pin_east * $dbu}] \
    [expr {5 * $dbu}]]

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
# Shapes of 1 to 5 um (TopMetal1 5 and 10 um) at the kit's fill spacings,
# 1 um inside the die. TopMetal2 is the chip's and gets none.
if {[llength [$block getFills]]} {
    error "fill: $::env(FILL_INPUT).odb already holds fill"
}

# Fill next to the wires of paths near their limit cost them up to 240 ps
# at the slow corner. The rectangles around them (written by
# scripts/fill_keepout.py) and the keep-outs above stand as the wires of a
# scratch net while the fill is drawn, so that the fill keeps its spacing
# from them. The net goes afterwards.
set tech    [ord::get_db_tech]
set scratch [odb::dbNet_create $block fill_keepout]
$scratch setSpecial
set scratch_wire [odb::dbSWire_create $scratch ROUTED]
foreach keepout $keepouts {
    lassign $keepout layers x1 y1 x2 y2
    foreach layer $layers {
        odb::dbSBox_create $scratch_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    }
}
set handle [open $::env(FILL_KEEPOUTS)]
set wire_keepouts {}
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] layer x1 y1 x2 y2
    odb::dbSBox_create $scratch_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    lappend wire_keepouts [list $layer $x1 $y1 $x2 $y2]
}
close $handle

set inset 1.0
density_fill -rules flow/fill_rules.json -area [list \
    [expr {[$die xMin] / double($dbu) + $inset}] [expr {[$die yMin] / double($dbu) + $inset}] \
    [expr {[$die xMax] / double($dbu) - $inset}] [expr {[$die yMax] / double($dbu) - $inset}]]
odb::dbNet_destroy $scratch

#------------------------------------------------------------------------------
# Keep-outs after the fill
#------------------------------------------------------------------------------
# The chip's layer and the keep-outs above hold no fill
lappend keepouts [list {TopMetal2} [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    foreach keepout $keepouts {
        lassign $keepout layers x1 y1 x2 y2
        if {$layer in $layers && [$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}

#------------------------------------------------------------------------------
# Near-critical wires
#------------------------------------------------------------------------------
# Nothing may lie inside their rectangles
set bucket [expr {20 * $dbu}]
foreach keepout $wire_keepouts {
    lassign $keepout layer x1 y1 x2 y2
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
        for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
            lappend near($layer,$column,$row) [list $x1 $y1 $x2 $y2]
        }
    }
}
set inside 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    set hit 0
    for {set column [expr {[$rect xMin] / $bucket}]} {$column <= [$rect xMax] / $bucket && !$hit} {incr column} {
        for {set row [expr {[$rect yMin] / $bucket}]} {$row <= [$rect yMax] / $bucket && !$hit} {incr row} {
            if {![info exists near($layer,$column,$row)]} continue
            foreach box $near($layer,$column,$row) {
                lassign $box x1 y1 x2 y2
                if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        odb::dbFill_destroy $fill
        incr inside
    }
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach layer $layers {
    set count($layer) 0
    set area($layer)  0.0
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    incr count($layer)
    set area($layer) [expr {$area($layer) + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "fill: %-10s %9s %14s %8s" layer shapes area_um2 of_die]
foreach layer $layers {
    puts [format "fill: %-10s %9d %14.1f %7.2f%%" $layer $count($layer) $area($layer) \
        [expr {100.0 * $area($layer) / $die_area}]]
}
puts "fill: $removed shapes removed from the block's keep-outs, $inside from around [llength $wire_keepouts] near-critical wire pieces"

write_db  $::env(FILL_OUTPUT).odb
write_def $::env(FILL_OUTPUT).def
