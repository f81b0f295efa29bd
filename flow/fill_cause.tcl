#==============================================================================
# fill_cause.tcl : where a path's slack goes, for given endpoints
#==============================================================================
# FILL_DB, FILL_SPEF (root of the extraction's files), FILL_MODE,
# FILL_CORNER, FILL_ENDPOINTS (a file of endpoint pins, one a line) and
# FILL_OUT. For the worst setup path to each endpoint the table gives the
# slack, the launch clock's late arrival at the startpoint's clock pin, the
# data arrival at the endpoint, the capture clock's early arrival at the
# endpoint's clock pin and the required time, so that two extractions can
# be compared part by part (scripts/fill_cause.py). One corner is loaded,
# as sign-off loads it.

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
    error "fill_cause: unknown mode '$mode' or corner '$corner'"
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

set handle [open $::env(FILL_ENDPOINTS)]
set endpoints [split [string trim [read $handle]] \n]
close $handle

# Arrival of the clock at a register's or clock gate's clock pin, or "-"
# for a port
proc clock_arrival {pin_name edge} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return - }
    set inst [string range $pin_name 0 [expr {$slash - 1}]]
    foreach name {CLK A_CLK} {
        set clock_pin [get_pins -quiet "$inst/$name"]
        if {$clock_pin ne ""} {
            return [format %.4f [get_property $clock_pin arrival_${edge}_rise]]
        }
    }
    return -
}

set out [open $::env(FILL_OUT) w]
puts $out "endpoint\tslack\tlaunch_clock\tarrival\tcapture_clock\trequired\tstartpoint"
set missing 0
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        puts "fill_cause: FAIL endpoint $endpoint not found"
        incr missing
        continue
    }
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {$path eq ""} {
        puts "fill_cause: FAIL no setup path to $endpoint"
        incr missing
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set last  [lindex [get_property $path points] end]
    puts $out [format "%s\t%.4f\t%s\t%.4f\t%s\t%.4f\t%s" $endpoint [get_property $path slack] \
                   [clock_arrival $start max] [get_property $last arrival] \
                   [clock_arrival $endpoint min] [get_property $last required] $start]
}
close $out
if {$missing > 0} {
    error "fill_cause: $missing endpoints without a path"
}
puts "fill_cause: [llength $endpoints] endpoints written to $::env(FILL_OUT)"
