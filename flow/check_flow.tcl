#==============================================================================
# check_flow.tcl : routed design against the CI flow rules
#==============================================================================
# CHECK_MUTATION applies one bad case of tests/cases to the loaded copy first.

set ::clock_tree_built 1
set ::flow_input      $::env(FLOW_DIR)/10_final.odb
set ::flow_parasitics $::env(FLOW_DIR)/10_final

#------------------------------------------------------------------------------
# Queries that match nothing
#------------------------------------------------------------------------------
# Each query of the constraints that finds no object is recorded. Queries
# by -of_objects come from the constraints' helper and may find nothing.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::check_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}

source flow/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_flow: ok   $item: $detail"
    } else {
        incr failed
        puts "check_flow: FAIL $item: $detail"
    }
}

#------------------------------------------------------------------------------
# Bad cases
#------------------------------------------------------------------------------
set drc_report ""
set mutation [expr {[info exists ::env(CHECK_MUTATION)] ? $::env(CHECK_MUTATION) : ""}]
if {$mutation ne ""} {
    puts "check_flow: bad case '$mutation'"
    set words [lassign $mutation kind]
    switch $kind {
        sdc {
            regsub {^\s*sdc\s+} $mutation "" command
            set extra $results/reports/check_flow_extra.sdc
            set handle [open $extra w]
            puts $handle $command
            close $handle
            read_sdc -mode func $extra
        }
        unrouted {
            foreach net [$block getNets] {
                if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    break
                }
            }
        }
        supply {
            foreach inst [$block getInsts] {
                if {[$inst findITerm SCD] ne "NULL"} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] eq "POWER"} {
                            $iterm disconnect
                        }
                    }
                    break
                }
            }
        }
        unclocked {
            foreach inst [$block getInsts] {
                if {[$inst findITerm SCD] ne "NULL"} {
                    [$inst findITerm CLK] disconnect
                    break
                }
            }
        }
        macro_overlap {
            lassign $words moved fixed
            set box [[$block findInst $fixed] getBBox]
            set inst [$block findInst $moved]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {[$box xMin] + 10 * $dbu}] [[$inst getBBox] yMin]
            $inst setPlacementStatus FIRM
        }
        drc_report {
            set drc_report [lindex $words 0]
        }
        default {
            error "check_flow: unknown bad case $kind"
        }
    }
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
verdict constraint_matches [expr {![llength $empty_queries]}] \
    "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 2]"

foreach mode {func shift} {
    set_mode $mode
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock
    }
    set problems [regexp -all -line {^Warning: There (is|are) \d+} $text]
    set first [lindex [split [string trim $text] "\n"] 0]
    verdict constrained/$mode [expr {$problems == 0}] \
        [expr {$problems ? $first : "every endpoint constrained and every register clocked"}]
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!($inside && $on_grid && $fixed)} {
        lappend bad_macros "[$inst getName] inside $inside grid $on_grid fixed $fixed"
    }
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$next xMax] > [$box xMin] &&
            [$box yMax] > [$next yMin] && [$next yMax] > [$box yMin]} {
            lappend bad_macros "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [expr {![llength $bad_macros]}] \
    "[llength $macros] macros, [llength $bad_macros] illegal [lrange $bad_macros 0 2]"

set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $open_supplies]}] \
    "[llength $open_supplies] supply pins off their net [lrange $open_supplies 0 2]"

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid/$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict routed [expr {![llength $unrouted]}] "[llength $unrouted] nets without wires [lrange $unrouted 0 2]"

# The router's report of its last run, the repair stage's if it routed again
if {$drc_report eq ""} {
    set drc_report $results/reports/droute_drc.rpt
    set repair_report $results/reports/repair_drc.rpt
    if {[file exists $repair_report] && [file mtime $repair_report] >= [file mtime $drc_report]} {
        set drc_report $repair_report
    }
}
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    verdict router_drc [expr {$markers == 0}] "$markers markers in $drc_report"
} else {
    verdict router_drc 0 "no report $drc_report"
}

#------------------------------------------------------------------------------
# Slack against the pending list
#------------------------------------------------------------------------------
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [string trim $line] 0]
        if {$key ne "" && [string index $key 0] ne "#"} {
            lappend pending $key
        }
    }
    close $handle
}

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach mode {func shift} {
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set slack [worst_slack -$side -scene ${mode}_$corner]
            set key "$top:slack:$check/$mode/[dict get $corner_names $corner]"
            set listed 0
            foreach row $pending {
                if {[string match $row $key]} {
                    set listed 1
                }
            }
            verdict slack/$check/$mode/$corner [expr {$slack >= 0.0 || $listed}] \
                [format "%.3f ns%s" $slack [expr {$slack < 0.0 && $listed ? ", listed in signoff/pending" : ""}]]
        }
    }
}

puts "check_flow: $passed passed, $failed failed"
if {$failed} {
    error "check_flow: $failed items failed"
}
