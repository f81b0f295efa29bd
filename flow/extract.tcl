#==============================================================================
# extract.tcl : parasitics of a routed stage, one SPEF a corner
#==============================================================================
# EXTRACT_STAGE names the database (8_route, 9_repair). The extraction runs in a
# session of its own, because it drops the router's patches from the
# database that it reads.

set stage $::env(EXTRACT_STAGE)
set ::clock_tree_built 1
set ::flow_input $::env(FLOW_DIR)/$stage.odb
source flow/setup.tcl

set root $results/$stage

# On the updated kit the extraction follows sign-off's: each corner from its
# own rules, the technology LEF's resistance for every cut, couplings under
# 0.1 fF grounded and resistors of at most 50 ohms. Without the cut
# resistances the flow's nets carried a fifth of sign-off's resistance
# (runs/derivative_l4.rst, section 5).
if {[info exists ::env(FLOW_KIT)]} {
    set tech  [ord::get_db_tech]
    set layer ""
    set type  ""
    set handle [open $tech_lef]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
        } elseif {[regexp {^END\s+} $line]} {
            set type ""
        }
    }
    close $handle
    foreach {suffix rules} [list "" $rc_rules _slow $::env(FLOW_KIT)/rcx_patterns_slow.rules \
                                _fast $::env(FLOW_KIT)/rcx_patterns_fast.rules] {
        extract_parasitics -ext_model_file $rules -coupling_threshold 0.1 -max_res 50
        write_spef $root$suffix.spef
    }
    puts "extract: $root.spef and each corner's own"
} else {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $root.spef

    # Each corner's copy scales every capacitance, coupling included
    dict for {corner factor} $rc_scale {
        exec awk -v factor=$factor {
            /^\*D_NET/           { $3 = $3 * factor; print; next }
            /^\*CAP/             { inside = 1; print; next }
            /^\*(RES|CONN|END)/  { inside = 0 }
            inside && NF >= 3    { $NF = $NF * factor }
                                 { print }
        } $root.spef > ${root}_$corner.spef
    }
    puts "extract: $root.spef and its corner copies"
}
