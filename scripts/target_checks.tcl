#==============================================================================
# target_checks.tcl : clock tree and early SRAM clock
#==============================================================================
# Runs beside flow/check_floorplan.tcl, which holds the outline, utilization,
# pin side and order, and chain length and clock. TARGET_DB names the
# database (default: the placed one). A database with the stock clock tree
# (SRAMs balanced with the registers) must fail the early SRAM clock (make
# target-checks-selftest).

set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$::env(FLOW_DIR)/5_place.odb"}]

foreach input [list $target_db] {
    if {![file exists $input]} {
        puts "target_checks: FAIL not run, $input is missing"
        exit 1
    }
}

# Clocks are propagated wherever a tree exists, and stay at the port
# arrival on nets that have none.
set ::clock_tree_built 1
set ::flow_input $target_db
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "target_checks: ok   $item: $detail"
    } else {
        incr failed
        puts "target_checks: FAIL $item: $detail"
    }
}

puts "target_checks: [file tail $target_db]"

#------------------------------------------------------------------------------
# Clock network of clk
#------------------------------------------------------------------------------
# Walked from the port through buffers, inverters and clock gates. A net
# that still reaches more than 64 pins means that no tree has been built.
set widest_fanout 64

set queue     [list [[$block findBTerm clk] getNet]]
set buffers   0
set widest    0
set wide_net  ""
set sram_pins {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
            ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[[$inst getMaster] isBlock]} {
            lappend sram_pins "[$inst getName]/$pin"
        }
    }
    if {$loads > $widest} {
        set widest   $loads
        set wide_net [$net getName]
    }
}

#------------------------------------------------------------------------------
# Early SRAM clock
#------------------------------------------------------------------------------
# Every SRAM clock pin must lead the mean clk arrival at the registers by
# 0.34 to 0.90 ns at the slow corner: read data and hold set the lower end,
# setup at the SRAM's enable pins the upper one (block specification,
# section 7.1).
set early_min 0.34
set early_max 0.90

if {$widest > $widest_fanout} {
    verdict sram_clock_early 0 \
        "not run, no clock tree: net $wide_net reaches $widest pins ($buffers buffers and gates on clk)"
} elseif {[llength $sram_pins] != 10} {
    verdict sram_clock_early 0 "not run, clk reaches [llength $sram_pins] SRAM clock pins, not 10"
} else {
    # A routed database is timed with its extracted slow-corner parasitics
    set parasitics "placement parasitics"
    if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
        read_spef $::env(TARGET_SPEF)
        set parasitics "extracted parasitics"
    } else {
        estimate_parasitics -placement
    }

    set sram_insts [lmap name $sram_pins {lindex [split $name /] 0}]
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
        if {[lindex [split [get_full_name $pin] /] 0] in $sram_insts} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        verdict sram_clock_early 0 "not run, no register clock pin found on clk"
    } else {
        set mean [expr {$sum / $count}]
        puts [format "target_checks: mean clk arrival %.3f ns at %d registers (slow corner, %s)" $mean $count $parasitics]
        foreach name [lsort $sram_pins] {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            set ahead [expr {$mean - $arrival}]
            verdict sram_clock_early/[lindex [split $name /] 0] \
                [expr {$ahead >= $early_min && $ahead <= $early_max}] \
                [format "arrives %.3f ns, %.3f ns ahead of the registers, window %.2f to %.2f ns" \
                    $arrival $ahead $early_min $early_max]
        }
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failed} {
    puts "target_checks: FAIL $failed failed, $passed passed"
    exit 1
}
puts "target_checks: PASS $passed passed"
