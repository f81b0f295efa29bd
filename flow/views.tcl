#==============================================================================
# views.tcl : abstract, netlists or one Liberty view
#==============================================================================
# VIEW_STEP is abstract, or the corner of the Liberty view (slow, typ, fast).
# Each corner gets a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output.

set top      [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "onagadori_dsp"}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set views    $::env(VIEW_DIR)
set step     $::env(VIEW_STEP)

set_thread_count $::env(FLOW_THREADS)

#------------------------------------------------------------------------------
# Libraries of one corner
#------------------------------------------------------------------------------
set corner_views {
    abstract {slow_1p08V_125C slow_1p08V_125C _slow}
    slow     {slow_1p08V_125C slow_1p08V_125C _slow}
    typ      {typ_1p20V_25C   typ_1p20V_25C   ""}
    fast     {fast_1p32V_m40C fast_1p32V_m55C _fast}
}
lassign [dict get $corner_views $step] cell_view sram_view suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

if {$step eq "abstract"} {
    #--------------------------------------------------------------------------
    # Abstract and netlists
    #--------------------------------------------------------------------------
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -include_pwr_gnd $views/${top}_physical.v

    # Fill, tap and decap cells carry no logic and leave the plain netlist.
    # Tie cells leave it too, and the pins that they drove take the constant.
    set physical {}
    set ties {}
    set tie_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set type [$master getType]
        if {[$master isFiller] || [string match {*WELLTAP} $type] || [string match {ENDCAP*} $type]} {
            dict incr physical $name
            continue
        }
        set outputs [get_lib_pins -quiet -of_objects [get_lib_cells */$name] -filter "direction == output"]
        if {[llength $outputs] != 1 || [get_property $outputs function] ni {0 1}} continue
        dict incr ties $name
        set net [[$inst findITerm [get_property $outputs name]] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            error "views: tie net [$net getName] reaches a port"
        }
        dict set tie_nets [$net getName] \
            [list "1'b[get_property $outputs function]" [expr {[llength [$net getITerms]] - 1}]]
    }

    # write_verilog keeps a cell that drives a net, so flow/views_netlist.py
    # takes the tie cells out of this copy
    write_verilog -remove_cells [lsort [dict keys $physical]] $views/logs/${top}_with_ties.v

    set handle [open $views/logs/ties.txt w]
    foreach name [dict keys $ties] {
        puts $handle "cell $name"
    }
    dict for {name tie} $tie_nets {
        puts $handle "$name [join $tie]"
    }
    close $handle

    set handle [open $views/logs/physical_cells.txt w]
    dict for {name count} [dict merge $physical $ties] {
        puts $handle [format "%-20s %7d" $name $count]
    }
    puts $handle [format "%-20s %7d" all [llength [$block getInsts]]]
    close $handle
    puts "views: abstract and netlists written, [dict size $tie_nets] tie nets"
} else {
    #--------------------------------------------------------------------------
    # Timing view of one corner
    #--------------------------------------------------------------------------
    # The stand-alone functional constraints without set_driving_cell, because
    # the model would count the port drivers into every arc
    set ::clock_tree_built 1
    read_sdc $views/logs/${top}_model.sdc
    read_spef $::env(VIEW_SPEF)$suffix.spef

    write_timing_model -library_name ${top}_$cell_view $views/${top}_$cell_view.lib
    report_clock_latency -digits 3 > $views/logs/clock_latency_$step.txt
    puts "views: timing view $step written"
}
