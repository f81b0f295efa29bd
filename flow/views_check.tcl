#==============================================================================
# views_check.tcl : hand-off views load in a fresh session
#==============================================================================
# VIEW_CHECK is sdc (VIEW_SDC against the slacks of its mode) or netlist.

set top      [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "onagadori_dsp"}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set views    $::env(VIEW_DIR)
set check    $::env(VIEW_CHECK)

set_thread_count $::env(FLOW_THREADS)

set failed 0
proc verdict {item ok detail} {
    global failed
    if {$ok} {
        puts "views_check: ok   $item: $detail"
    } else {
        incr failed
        puts "views_check: FAIL $item: $detail"
    }
}

# Nothing may be sourced, so that a file that needs the sign-off helper
# fails here as it would at chip integration
rename source ::views_check_source
proc source {args} {
    error "views_check: the constraints source [join $args], which chip integration does not have"
}

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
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

if {$check eq "sdc"} {
    #--------------------------------------------------------------------------
    # Stand-alone constraints
    #--------------------------------------------------------------------------
    set sdc $::env(VIEW_SDC)
    set mode $::env(VIEW_MODE)
    read_db $::env(VIEW_DB)
    dict for {corner views_of} $corner_views {
        read_spef -corner $corner $::env(VIEW_SPEF)[lindex $views_of 2].spef
    }

    set loaded [expr {![catch {read_sdc $sdc} message]}]
    verdict load/$mode $loaded [expr {$loaded ? "[file tail $sdc] reads alone" : $message}]

    if {$loaded} {
        set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
        verdict clocks/$mode [expr {$clocks eq {clk host_clk}}] "clocks $clocks"

        check_setup -verbose > $views/logs/check_setup_$mode.txt
        set handle [open $views/logs/check_setup_$mode.txt]
        set warnings [string trim [read $handle]]
        close $handle
        verdict constrained/$mode [expr {$warnings eq ""}] \
            [expr {$warnings eq "" ? "check_setup is clean" : [lindex [split $warnings "\n"] 0]}]

        # Slacks of the committed constraints, written where the copy was made
        set handle [open $views/logs/${top}_${mode}_slacks.txt]
        foreach {corner setup hold} [read $handle] {
            set own_setup [worst_slack -max -corner $corner]
            set own_hold  [worst_slack -min -corner $corner]
            set same [expr {abs($own_setup - $setup) < 0.0005 && abs($own_hold - $hold) < 0.0005}]
            verdict slack/$mode/$corner $same [format "setup %.4f and hold %.4f ns, committed %.4f and %.4f" \
                $own_setup $own_hold $setup $hold]
        }
        close $handle
    }
} else {
    #--------------------------------------------------------------------------
    # Netlist, abstract and timing views
    #--------------------------------------------------------------------------
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_verilog $views/$top.v
    set linked [expr {![catch {link_design $top} message]}]
    verdict netlist/link $linked [expr {$linked ? "$top.v links" : $message}]

    # The database's count less the cells that the netlist leaves out
    set physical 0
    set handle [open $views/logs/physical_cells.txt]
    foreach {name count} [read $handle] {
        if {$name eq "all"} {
            set all $count
        } else {
            set removed($name) 1
            incr physical $count
        }
    }
    close $handle
    if {$linked} {
        set left 0
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            incr count
            if {[info exists removed([[$inst getMaster] getName])]} {
                incr left
            }
        }
        verdict netlist/physical [expr {$left == 0}] "$left fill, tap, decap or tie cells left"
        verdict netlist/count [expr {$count == $all - $physical}] \
            "$count instances, [expr {$all - $physical}] in the database less its physical cells"
    }

    # Each timing view holds the block with every port
    foreach file [lsort [glob -nocomplain $views/${top}_*.lib]] {
        regexp {_(slow|typ|fast)_} [file tail $file] -> corner
        set read [expr {![catch {read_liberty -corner $corner $file} message]}]
        if {$read} {
            set library [file rootname [file tail $file]]
            set cell [get_lib_cells -quiet $library/$top]
            set pins [llength [get_lib_pins -quiet -of_objects $cell]]
            set expected [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
            verdict liberty/$library [expr {[llength $cell] == 1 && $pins == $expected}] \
                "cell $top with $pins pins, $expected ports in the netlist"
        } else {
            verdict liberty/[file tail $file] 0 $message
        }
    }
}

if {$failed} {
    error "views_check: $failed items failed"
}
