#==============================================================================
# report.tcl : stage timing by path class and unit
#==============================================================================
# Slow corner with the 5% derates and uncertainty of the constraints. Runs
# at the end of a stage, or alone on the placed database.

if {![info exists ::flow_input]} {
    set ::flow_input $::env(FLOW_DIR)/5_place.odb
    source flow/setup.tcl
    estimate_parasitics -placement
}
if {![info exists stage]} {
    set stage place
}
set clocks [expr {$stage eq "place" ? "ideal clocks" : "propagated clocks"}]

set reports $results/reports
file mkdir $reports
set scene func_slow

#------------------------------------------------------------------------------
# Path classes
#------------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
set macro_inputs  [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set flop_data     [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"]

set classes [list \
    input_to_flop   [list -from [all_inputs] -to $flop_data] \
    flop_to_output  [list -to [all_outputs]] \
    sram_read       [list -through $macro_outputs] \
    sram_write      [list -to $macro_inputs] \
    core_to_core    [list -from [get_clocks clk] -to [get_clocks clk]] \
    host_to_host    [list -from [get_clocks host_clk] -to [get_clocks host_clk]] \
    crossing        [list -from [get_clocks clk] -to [get_clocks host_clk]] \
    crossing_back   [list -from [get_clocks host_clk] -to [get_clocks clk]] \
]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "%-16s %10s" class "worst (ns)"]
foreach {class options} $classes {
    report_checks -path_delay max -scenes $scene {*}$options -group_path_count 3 \
        -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_$class.rpt
    set worst "-"
    set handle [open $reports/${stage}_$class.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && ($worst eq "-" || $slack < $worst)} {
            set worst $slack
        }
    }
    close $handle
    puts $summary [format "%-16s %10s" $class $worst]
}

#------------------------------------------------------------------------------
# Whole design
#------------------------------------------------------------------------------
puts $summary ""
puts $summary [format "setup worst %.3f ns, total %.3f ns (func, slow)" \
    [worst_slack -max -scene func_slow] [total_negative_slack -max -scene func_slow]]
puts $summary [format "setup worst %.3f ns, total %.3f ns (shift, slow)" \
    [worst_slack -max -scene shift_slow] [total_negative_slack -max -scene shift_slow]]
puts $summary [format "hold worst %.3f ns (func, fast, $clocks)" [worst_slack -min -scene func_fast]]
puts $summary [format "hold worst %.3f ns (shift, fast, $clocks)" [worst_slack -min -scene shift_fast]]
puts $summary [format "hold total %.3f ns (func, fast), %.3f ns (shift, fast)" \
    [total_negative_slack -min -scene func_fast] [total_negative_slack -min -scene shift_fast]]

# Hold into the SRAM pins at both corners, and the delay cells that repair placed
foreach scene {func_slow func_fast} {
    report_checks -path_delay min -scenes $scene -to $macro_inputs -group_path_count 5 \
        -digits 3 > $reports/${stage}_sram_hold_$scene.rpt
}
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        incr delay_cells
    }
}
puts $summary "delay cells $delay_cells"

#------------------------------------------------------------------------------
# Late endpoints by unit
#------------------------------------------------------------------------------
# The unit is the first two parts of an endpoint's flattened name
sta::with_output_to_variable endpoints {
    report_checks -path_delay max -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -format end
}
set worst {}
set count {}
foreach line [split $endpoints "\n"] {
    if {![regexp {^(\S+) .*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
    set parts [split [string map {\\ ""} $endpoint] "./"]
    set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
    regsub {[\[$].*$} $unit "" unit
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
puts $summary ""
puts $summary [format "%-32s %10s %8s" unit "worst (ns)" endpoints]
foreach {unit slack} [lsort -stride 2 -real -index 1 $worst] {
    puts $summary [format "%-32s %10.3f %8d" $unit $slack [dict get $count $unit]]
}
close $summary

report_design_area
puts [read [open $reports/${stage}_summary.txt]]
