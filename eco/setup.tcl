#==============================================================================
# setup.tcl : updated kit and swap table of the ECO
#==============================================================================
# Sourced after flow/setup.tcl by every ECO stage.

set eco_kit $::env(ECO_KIT)

proc read_kit_list {path} {
    if {![file exists $path]} {
        error "eco: $path is missing, build the kit first"
    }
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines [string trim $line]
        }
    }
    close $handle
    return $lines
}

#------------------------------------------------------------------------------
# Banned cells
#------------------------------------------------------------------------------
set banned_cells [read_kit_list $eco_kit/dont_use.txt]
set_dont_use $banned_cells

# Banned master -> {replacement {inputs tied low}}
set swap_table {}
foreach line [read_kit_list $eco_kit/swap_table.txt] {
    dict set swap_table [lindex $line 0] [list [lindex $line 1] [lrange $line 2 end]]
}

#------------------------------------------------------------------------------
# Wires
#------------------------------------------------------------------------------
# The kit's raised layer RC, scaled by corner as flow/setup.tcl scales the
# platform's
source $eco_kit/setRC.tcl
set handle [open $eco_kit/setRC.tcl]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance)\s+(\S+)(.*)$} $line -> command before value after]} {
        dict for {corner factor} $rc_scale {
            $command {*}$before [expr {$value * $factor}] {*}$after -corner $corner
        }
    }
}
close $handle

# The database's technology takes the raised LEF's capacitance, so that
# what the ECO writes describes the updated kit
set tech  [ord::get_db_tech]
set layer NULL
set handle [open $eco_kit/sg13g2_tech.lef]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)} $line -> value] && $layer ne "NULL"} {
        $layer setCapacitance $value
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+(\S+)} $line -> value] && $layer ne "NULL"} {
        $layer setEdgeCapacitance $value
    }
}
close $handle

#------------------------------------------------------------------------------
# Swaps
#------------------------------------------------------------------------------
# The replacement keeps the banned cell's name, lower left corner and
# orientation, so it grows to the right until legalized. Where it has
# extra inputs, the cell is made again and its nets are joined pin by pin;
# the extra inputs are left for the tie cells.
proc swap_cell {inst} {
    set block  [ord::get_db_block]
    set master [[$inst getMaster] getName]
    lassign [dict get $::swap_table $master] replacement tied
    set new_master [[ord::get_db] findMaster $replacement]
    if {![llength $tied]} {
        if {![$inst swapMaster $new_master]} {
            error "eco: [$inst getName] cannot take $replacement"
        }
        return $inst
    }

    set name   [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $new_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

#------------------------------------------------------------------------------
# Placement record
#------------------------------------------------------------------------------
# Master, place and orientation of every standard cell, fill aside
proc placement_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        dict set record [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Cells that are new or differ from the record
proc changed_cells {record} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        set name [$inst getName]
        if {![dict exists $record $name] ||
            [dict get $record $name] ne [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Only the given cells move: every other placed cell is locked while the
# legalizer runs.
proc legalize_only {movable} {
    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net on a changed cell are taken up, so that the
# router joins the new pins
proc release_wires {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}
