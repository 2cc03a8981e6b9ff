# Spare cell clusters

# Each cluster holds these logic cells, all LVT with their inputs tied low, and two plain
# flops. The kit has no 2:1 multiplexer cell, so AO22 with an inverter on the select stands
# in for MUX2. Each line of the table shares one tie cell, of at most 16 inputs, and the last
# tie also holds the flops' data.
set spare_logic {
    {{NAND2x1 4} {NOR2x1 4}}
    {{INVx1 3} {INVx2 1} {BUFx2 2} {BUFx4 2} {XOR2x1 2}}
    {{AOI22x1 2} {OAI22x1 2}}
    {{AO22x1 2}}
}
set spare_flop_master DFFHQNx1_ASAP7_75t_L
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_flops 2

# Return the number of cells in one cluster, ties included.
proc spare_cluster_size {} {
    set size [llength $::spare_logic]
    foreach group $::spare_logic {
        foreach row $group {
            incr size [lindex $row 1]
        }
    }
    return [expr {$size + $::spare_flops}]
}

# Return the mean place of the placed cells whose names match a pattern.
proc spare_site_centre {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
    }
    if {!$count} {
        error "spares: no cell matches $pattern"
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# Return the clock leaves that may clock a spare flop: ungated leaf buffers of the clock
# whose registers include no port register.
proc spare_clock_leaves {clock_name exclude} {
    set port_cells {}
    foreach name [port_register_clocks $clock_name $exclude] {
        lappend port_cells [get_full_name [get_cells -of_objects [get_pins $name]]]
    }
    set leaves {}
    foreach leaf [ungated_leaves $clock_name] {
        lassign $leaf net driver
        set feeds_port 0
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getName] in $port_cells} {
                set feeds_port 1
            }
        }
        if {$feeds_port} continue
        lappend leaves [list $net [$driver getLocation]]
    }
    puts "spares: [llength $leaves] ungated leaves of $clock_name drive no port register"
    return $leaves
}

# Create a cell of the spare set, placed at a point for the legalizer to move into a free site.
proc spare_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie every input of a cell to a net, leaving the clock pin alone.
proc spare_tie_inputs {inst net} {
    foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} continue
        $pin connect $net
    }
}

# Build one cluster at a point: logic cells, flops on the nearest allowed leaf, and ties.
proc spare_build_cluster {prefix x y leaves} {
    set block [ord::get_db_block]
    set cells {}
    set tie_index 0
    foreach group $::spare_logic {
        set tie [spare_cell ${prefix}_tie$tie_index $::spare_tie_master $x $y]
        set net [odb::dbNet_create $block ${prefix}_tie${tie_index}_net]
        [$tie findITerm L] connect $net
        lappend cells $tie
        foreach row $group {
            lassign $row cell count
            for {set i 0} {$i < $count} {incr i} {
                set inst [spare_cell ${prefix}_[string tolower $cell]_$i ${cell}_ASAP7_75t_L $x $y]
                spare_tie_inputs $inst $net
                lappend cells $inst
            }
        }
        incr tie_index
    }

    # tie the flops' data and clock them from the nearest leaf that drives no port register
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf leaf_net place
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "spares: no clock leaf for $prefix"
    }
    for {set i 0} {$i < $::spare_flops} {incr i} {
        set flop [spare_cell ${prefix}_flop_$i $::spare_flop_master $x $y]
        spare_tie_inputs $flop $net
        [$flop findITerm CLK] connect $best
        lappend cells $flop
        puts [format "spares: %s_flop_%d clocked from %s, %.1f um from the cluster" \
            $prefix $i [$best getName] [expr {$best_distance / 1000.0}]]
    }
    return $cells
}

# Place clusters by the data flow, each site named with the pattern of its cells. Each site
# gets the number of clusters that brings the spares nearest the share of the level's cells,
# side by side 4 um apart.
proc spare_clusters {sites share clock_name exclude} {
    set logic 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [string match TAP* $master] || [string match FILLER* $master]} continue
        incr logic
    }
    set per_site [expr {max(1, round($share * $logic / double([spare_cluster_size] * [llength $sites])))}]
    puts "spares: $logic cells, $per_site clusters of [spare_cluster_size] cells beside each of [llength $sites] sites"
    set leaves [spare_clock_leaves $clock_name $exclude]
    set all {}
    foreach site $sites {
        lassign $site site_name pattern
        lassign [spare_site_centre $pattern] x y count
        for {set k 0} {$k < $per_site} {incr k} {
            set cluster_x [expr {$x + ($k - ($per_site - 1) / 2.0) * 4000}]
            set cells [spare_build_cluster spare_${site_name}_$k [expr {round($cluster_x)}] $y $leaves]
            lappend all {*}$cells
            puts [format "spares: cluster spare_%s_%d of %d cells beside %d cells of %s at (%.1f, %.1f)" \
                $site_name $k [llength $cells] $count $pattern [expr {$cluster_x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    global_connect
    puts [format "spares: %d spare cells, %.2f%% of the level's %d cells" [llength $all] \
        [expr {100.0 * [llength $all] / $logic}] $logic]
    return $all
}
