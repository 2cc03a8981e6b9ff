# ECO: functional patch and spare cells on the routed layout of the last release

source flow/corners.tcl
source flow/clock_balance.tcl
source eco/round.tcl
source eco/spares.tcl
set ::clock_tree_built 1
load_start $::env(ECO_START)
set change_stage $::env(ECO_CHANGE_STAGE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# remove the fill first, so that the new cells find free sites
remove_fillers

# note the start before any edit
set start_cells [cell_states]
set before [net_pins]
global_route -start_incremental

# apply the functional patch of this change, if it has one
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    source $::env(ECO_PATCH)
}

# Add the spare clusters by the data flow. A later change on a layout that has them already
# adds none.
if {$::env(ECO_SPARES)} {
    set spares [spare_clusters $spare_sites $spare_share clk $spare_clock_exclude]
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
}

# place the new cells in free sites, every start cell held where it is
legalize_around $start_cells
count_changes $start_cells change

# route again only the nets whose pins changed
unroute_changed $before
route_changed $out_dir/reports/eco_change_drc.rpt

# list the cells that the start did not hold, for the timing round
set channel [open $out_dir/${change_stage}_new_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

# Save ahead of extraction, because extraction drops the router's patches.
save_stage $change_stage
extract_stage $change_stage
report_stage eco_change
