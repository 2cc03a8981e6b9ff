# ECO: timing round on the extracted wires of the change

source flow/corners.tcl
source eco/round.tcl
set ::clock_tree_built 1
set change_stage $::env(ECO_CHANGE_STAGE)
load_stage $change_stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $out_dir/$change_stage.spef
read_spef -corner fast $out_dir/$change_stage.spef
read_sdc $sdc_file
report_stage eco_timing_before

# Hold every cell of the released layout as it is, so that repair only adds cells or sizes
# the new ones. Repair works to the constraints alone, with no setup margin and no moves of
# port registers between leaves.
set channel [open $out_dir/${change_stage}_new_cells.txt r]
set new_cells [split [string trim [read $channel]] "\n"]
close $channel
set patch_cells [dict create]
foreach name $new_cells {
    if {![string match spare_* $name]} {
        dict set patch_cells $name 1
    }
}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set stage_cells [cell_states]
if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
}
set before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_round_hold_margin

# legalize and route only when the repair changed something
set changes [count_changes $stage_cells timing]
if {[lindex $changes 0] > 0 || [lindex $changes 2] > 0} {
    legalize_around $stage_cells
    count_changes $stage_cells timing
    unroute_changed $before
    route_changed $out_dir/reports/eco_timing_round_drc.rpt
} else {
    global_route -end_incremental
    puts "eco: repair changed nothing"
}

# release the cells held for the repair, spares and revision ties staying held
foreach inst $held {
    $inst setDoNotTouch 0
}

# Save ahead of extraction, because extraction drops the router's patches.
save_stage $::env(ECO_TIMING_STAGE)
extract_stage $::env(ECO_TIMING_STAGE)
report_stage eco_timing_after
