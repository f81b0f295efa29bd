#==============================================================================
# steer_paths.tcl : slack from the slot-select registers
#==============================================================================
# STEER_DB is a routed database and STEER_SPEF the root of its extraction.

set ::clock_tree_built 1
set ::flow_input      $::env(STEER_DB)
set ::flow_parasitics $::env(STEER_SPEF)
source flow/setup.tcl

foreach name {steer_integer steer_vector steer_control} {
    set registers [get_cells -quiet "u_core.u_pair_check.${name}*"]
    if {![llength $registers]} {
        error "steer_paths: no register $name"
    }
    set loads 0
    foreach pin [get_pins -of_objects $registers -filter "direction == output"] {
        incr loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    }
    set path [lindex [find_timing_paths -from $registers -path_delay max -group_path_count 1 -scene func_slow] 0]
    set endpoints [llength [find_timing_paths -from $registers -path_delay max -group_path_count 100000 \
                                -endpoint_path_count 1 -scene func_slow]]
    puts [format "steer_paths: %-14s %d register, %d loads, %6d endpoints, worst setup %+.3f ns (func, slow) to %s" \
        $name [llength $registers] $loads $endpoints [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
