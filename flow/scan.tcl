#==============================================================================
# scan.tcl : replace every flop by its scan twin
#==============================================================================
# Done by database edits ahead of the power grid. The data input (SCD) stays
# open until the chains are stitched after global placement.

set ::flow_input $::env(FLOW_DIR)/1_floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en drives no net"
}

#------------------------------------------------------------------------------
# Twins
#------------------------------------------------------------------------------
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

#------------------------------------------------------------------------------
# Replacement
#------------------------------------------------------------------------------
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $twins $name]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
        dict for {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        incr replaced
    } elseif {[string match sg13g2_df* $name] || [string match sg13g2_dl* $name]} {
        error "scan: [$inst getName] ($name) has no scan twin"
    }
}
puts "scan: $replaced flops replaced by scan twins"

write_db  $results/2_scan.odb
write_def $results/2_scan.def
