# ECO round procedures

# Open the database that an ECO starts from, by path, with the level's constraints.
proc load_start {path} {
    read_db $path
    puts "eco: loaded $path"
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::cts_wire_layer
    set_dont_use $::dont_use
}

# Note each signal net's pins and their cells' places and masters.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Note each cell's master, place and placement status.
proc cell_states {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $found
}

# Legalize with every cell of a set LOCKED, so that only the others move, and give each locked
# cell its status back afterwards. A cell of the set that repair resized stays free.
proc legalize_around {states} {
    set block [ord::get_db_block]
    set locked 0
    dict for {name state} $states {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] ne [lindex $state 0]} continue
        if {[lindex $state 2] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "eco: $locked placed cells locked around legalization"
    detailed_placement
    dict for {name state} $states {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[lindex $state 2] in {PLACED}} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Count the cells of a set that moved, changed master or went away.
proc count_changes {states label} {
    set block [ord::get_db_block]
    set moved 0
    set resized 0
    set removed 0
    dict for {name state} $states {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        if {[$inst getLocation] ne [lindex $state 1]} {
            incr moved
        }
        if {[[$inst getMaster] getName] ne [lindex $state 0]} {
            incr resized
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $states] + $removed}]
    puts "eco: $label cells added $added, removed $removed, resized $resized, moved $moved"
    return [list $added $removed $resized $moved]
}

# Take the wires off every net whose pins changed or moved, and return their names.
proc unroute_changed {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
    puts "eco: [llength $changed] nets to route again"
    return $changed
}

# Route the nets without wires, within the level's layers.
proc route_changed {report} {
    global_route -end_incremental
    detailed_route -output_drc [file normalize $report] \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1]
}
