# Patch cell procedures

# new cells of a patch are LVT
set patch_vt L

# Return the cell of a register by its RTL name, as synthesis named its flop.
proc patch_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "patch: [llength $found] cells for the register $name"
    }
    return [lindex $found 0]
}

# Return the net on a pin of a cell.
proc patch_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin has no net"
    }
    return $net
}

# Create a cell beside a point and connect its pins, given as PIN NET pairs.
proc patch_cell {name cell place connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::patch_vt]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "patch: cannot create $name"
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::patch_cells $inst
    return $inst
}

# Create a new net.
proc patch_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "patch: cannot create the net $name"
    }
    return $net
}
