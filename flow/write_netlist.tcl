# Final netlist

read_db $::env(FLOW_OUT)/final.odb

# Leave taps and fill out, since they have no function and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAP* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLOW_OUT)/final.v
puts "netlist: wrote $::env(FLOW_OUT)/final.v"
