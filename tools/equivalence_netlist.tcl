# Netlist for the equivalence check

read_db $::env(EQ_ODB)
set block [ord::get_db_block]

# drop the scan outputs, which the reference leaves out
set removed 0
foreach port $::env(EQ_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
}
puts "equivalence: removed $removed port bits ($::env(EQ_REMOVE_PORTS))"

# leave out taps, fill and other cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
puts "equivalence: $left_out instances of [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
puts "equivalence: wrote $::env(EQ_NETLIST)"
