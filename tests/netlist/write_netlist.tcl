# Netlist for simulation

read_db $::env(NETLIST_DB)

# Leave taps, fill and decaps out, since they have no function and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE)"
