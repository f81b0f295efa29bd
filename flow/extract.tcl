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
