#==============================================================================
# fill_timing.tcl : slack of one mode at one corner from given wires
#==============================================================================
# FILL_DB, FILL_SPEF (root of the extraction's files: ROOT.spef typical,
# ROOT_slow.spef and ROOT_fast.spef), FILL_MODE, FILL_CORNER and FILL_OUT,
# the table written, and FILL_NETS, which adds the nets near failing. One
# corner is loaded, as sign-off loads it.

set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set ::clock_tree_built 1

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)

set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner] || $mode ni {func shift}} {
    error "fill_timing: unknown mode '$mode' or corner '$corner'"
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_db $::env(FILL_DB)
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLOW_SDC)
unset ::SIGNOFF_MODE
read_spef $::env(FILL_SPEF)[expr {$corner eq "typ" ? "" : "_$corner"}].spef

#------------------------------------------------------------------------------
# Clock nets up to a register
#------------------------------------------------------------------------------
# Each path lists the nets of its data path and of the clock branches to
# its two registers, from the clock pin back to the port.
set block [ord::get_db_block]
proc clock_branch {pin_name} {
    set nets {}
    set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set depth 0
    while {$inst ne "NULL" && $depth < 40} {
        set next "NULL"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
                lappend nets [$net getName]
                set driver [$net getFirstOutput]
                set next [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
                break
            }
        }
        set inst $next
        incr depth
    }
    return $nets
}

#------------------------------------------------------------------------------
# Worst slack and the endpoints near it
#------------------------------------------------------------------------------
set out [open $::env(FILL_OUT) w]
puts $out "worst\tsetup\t[format %.4f [worst_slack -max]]"
puts $out "worst\thold\t[format %.4f [worst_slack -min]]"
foreach {kind delay reach} {setup max 1.0 hold min 0.3} {
    set order {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $reach] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![info exists slack($endpoint)]} {
            lappend order $endpoint
            set slack($endpoint) [get_property $path slack]
            set nets($endpoint) {}
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} { lappend nets($endpoint) [get_full_name $net] }
            }
        }
        foreach pin [list [get_full_name [get_property $path startpoint]] $endpoint] {
            if {[string first / $pin] > 0} {
                lappend nets($endpoint) {*}[clock_branch $pin]
            }
        }
    }
    foreach endpoint $order {
        puts $out "$kind\t$endpoint\t[format %.4f $slack($endpoint)]\t[join [lsort -unique $nets($endpoint)] { }]"
    }
    array unset slack
    array unset nets
}
# With FILL_NETS set, every net whose driver lies on a path within 1 ns of
# failing setup or 0.3 ns of failing hold, with the clock branch of a
# register that drives it
if {[info exists ::env(FILL_NETS)]} {
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set late  [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {![string is double -strict $late]}  { set late 1e30 }
        if {![string is double -strict $early]} { set early 1e30 }
        if {$late >= 1.0 && $early >= 0.3} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set nets [list [get_full_name $net] {*}[clock_branch [get_full_name $pin]]]
        puts $out "net\t[format %.4f [expr {min($late, 1e3)}]]\t[format %.4f [expr {min($early, 1e3)}]]\t[join $nets { }]"
    }
}
puts $out "end"
close $out
puts [format "fill_timing: %s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
