#==============================================================================
# setup.tcl : libraries, design, modes and wire models
#==============================================================================
# Sourced by every stage with ::flow_input set to a netlist (.v) or a
# database (.odb) of the stage before.

set top     onagadori_dsp
if {[info exists ::env(FLOW_TOP)]} {
    set top $::env(FLOW_TOP)
}
# Cell views and technology are the flow platform's, which sign-off reads
# too; its tech LEF names the via rules that the DEF cites. The SRAMs'
# views come from the kit.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set results $::env(FLOW_DIR)

# A design built on the updated kit takes its technology LEF, wire RC and
# extraction rules from the kit's folder, and never its banned cells
set tech_lef $platform/lef/sg13g2_tech.lef
set wire_rc  $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules
set banned   {}
if {[info exists ::env(FLOW_KIT)]} {
    set tech_lef $::env(FLOW_KIT)/sg13g2_tech.lef
    set wire_rc  $::env(FLOW_KIT)/setRC.tcl
    set rc_rules $::env(FLOW_KIT)/rcx_patterns.rules
    set handle [open $::env(FLOW_KIT)/dont_use.txt]
    set banned [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] ""]
    close $handle
}

set_thread_count $::env(FLOW_THREADS)

# Settings of the layout tool, where it has a file for the step
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel 1 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
# Slow for setup at 1.08 V and 125 C, fast for hold. The SRAMs' fast view
# is characterised at -55 C, the nearest to the cells' -40 C.
define_corners slow fast

# Sign-off reads the extracted capacitance 12% higher at the slow corner and
# 12% lower at the fast one
set rc_scale {slow 1.12 fast 0.88}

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
    read_lef $tech_lef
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
# Stages after the clock tree set ::clock_tree_built first, so that the port
# budgets count from the mean register clock.
proc read_constraints {} {
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(FLOW_SDC)
    }
    unset ::SIGNOFF_MODE
}
read_constraints

# Stages on a routed design set ::flow_parasitics to the root of its SPEF
# files, and each corner's scenes take that corner's file.
dict for {corner views} $corner_views {
    lassign $views cell_view sram_view
    set libraries [list sg13g2_stdcell_$cell_view]
    foreach sram $srams {
        lappend libraries ${sram}_$sram_view
    }
    set wires {}
    if {[info exists ::flow_parasitics]} {
        read_spef -name ${corner}_wires ${::flow_parasitics}_$corner.spef
        set wires [list -spef ${corner}_wires]
    }
    foreach mode {func shift} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries {*}$wires
    }
}

#------------------------------------------------------------------------------
# Wires
#------------------------------------------------------------------------------
source $wire_rc

# The estimates follow sign-off's capacitance corner by corner, from the
# platform's own values
set handle [open $wire_rc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance)\s+(\S+)(.*)$} $line -> command before value after]} {
        dict for {corner factor} $rc_scale {
            $command {*}$before [expr {$value * $factor}] {*}$after -corner $corner
        }
    }
}
close $handle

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
if {[llength $banned]} {
    set_dont_use $banned
}

# The kit update replaces drive-1 inverters and buffers with drive-2 cells
# one site wider, and sg13g2_a22oi_1 with sg13g2_a221oi_1 two sites wider.
# The free sites held beside each one let the ECO swap them in place.
set_placement_padding -masters {sg13g2_inv_1 sg13g2_buf_1} -right 1
set_placement_padding -masters {sg13g2_a22oi_1} -right 2

#------------------------------------------------------------------------------
# Repair margins
#------------------------------------------------------------------------------
# Hold into the SRAMs is repaired against 0.1 ns more than the constraints'
# 0.05 ns. Their fast view is characterised at -55 C, not at the cells'
# -40 C, and on this kit their hold held at sign-off only with that margin.
# The margin stays in the flow and never enters the SDC.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins "[$inst getName]/A_CLK"]
        }
    }
    return $pins
}

proc set_sram_hold_margin {} {
    set_clock_uncertainty -hold 0.15 [sram_clock_pins]
}
