#==============================================================================
# chains.tcl : stitch the scan chains by location
#==============================================================================
# Sourced after the first global placement. Chain 0 holds the host_clk
# flops and chains 1 to 9 the clk flops. A synchronizer's first stage is
# always followed by its second stage, so that it feeds nothing else.

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set max_length 2000
set core_count 9
set band       [expr {20.0 * $dbu}]

#------------------------------------------------------------------------------
# Clock of each scan flop
#------------------------------------------------------------------------------
# Traced back through buffers, inverters and clock gates to a clock port
set clock_passes {
    sg13g2_buf_* A  sg13g2_inv_* A  sg13g2_slgcp_* CLK  sg13g2_lgcp_* CLK
}

proc clock_port {net} {
    global clock_passes
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            foreach {pattern input} $clock_passes {
                if {[string match $pattern [$master getName]]} {
                    set next [[[$iterm getInst] findITerm $input] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            error "chains: clock net [$net getName] comes from no clock port"
        }
        set net $next
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock $inst
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk host_clk}} {
        error "chains: [llength [dict get $flops $clock]] flops are clocked by $clock"
    }
}

#------------------------------------------------------------------------------
# Synchronizer pairs
#------------------------------------------------------------------------------
set second_of {}
foreach inst [concat {*}[dict values $flops]] {
    if {![string match *stage1_q* [$inst getName]]} continue
    set partners {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend partners [$iterm getInst]
        }
    }
    if {[llength $partners] != 1} {
        error "chains: first stage [$inst getName] feeds [llength $partners] flops"
    }
    dict set second_of $inst [lindex $partners 0]
}
set seconds [dict values $second_of]

#------------------------------------------------------------------------------
# Order
#------------------------------------------------------------------------------
# Up the west half of a region and down the east half, in bands of 20 um
# that alternate direction, so that a chain starts and ends near the south
# edge where its ports are.
proc snake {insts} {
    global band
    set points [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set points [lsort -integer -index 1 $points]
    set half   [expr {[llength $points] / 2}]
    set bottom [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]

    set order {}
    foreach side {west east} part [list [lrange $points 0 $half-1] [lrange $points $half end]] {
        set rows {}
        foreach point $part {
            dict lappend rows [expr {int(([lindex $point 2] - $bottom) / $band)}] $point
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$side eq "east"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap point $row {lindex $point 0}]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc with_second_stages {order} {
    global second_of
    set full {}
    foreach inst $order {
        lappend full $inst
        if {[dict exists $second_of $inst]} {
            lappend full [dict get $second_of $inst]
        }
    }
    return $full
}

set host_flops {}
set core_flops {}
foreach clock {host_clk clk} {
    foreach inst [dict get $flops $clock] {
        if {$inst in $seconds} continue
        if {$clock eq "host_clk"} {
            lappend host_flops $inst
        } else {
            lappend core_flops [list $inst [lindex [$inst getLocation] 0]]
        }
    }
}

set chains [list [with_second_stages [snake $host_flops]]]

# Core flops split into upright strips of equal count, west to east
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set strip [expr {int(ceil([llength $core_flops] / double($core_count)))}]
for {set index 0} {$index < $core_count} {incr index} {
    set members [lrange $core_flops [expr {$index * $strip}] [expr {($index + 1) * $strip - 1}]]
    lappend chains [with_second_stages [snake $members]]
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------
proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

file mkdir $results/reports
set report [open $results/reports/scan_chains.txt w]

set db [ord::get_db]
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
    error "chains: port test_mode drives no net"
}

set index 0
foreach chain $chains {
    if {[llength $chain] > $max_length} {
        error "chains: chain $index holds [llength $chain] flops, over $max_length"
    }

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }

    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # Chain output, in place of the RTL's constant. An AND with test_mode
    # keeps the port at 0 outside test mode, as the RTL's tie did, because
    # the last flop of a chain may hold any value while its domain is in
    # reset.
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] "scan_out_gate_$index"]
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $net

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        set drivers [$old getITerms]
        if {[llength $drivers] == 1} {
            set tie [[lindex $drivers 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    set clock [expr {$index == 0 ? "host_clk" : "clk"}]
    puts [format "chains: chain %d, %s, %d flops" $index $clock [llength $chain]]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    incr index
}
close $report
