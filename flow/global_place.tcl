# Global placement and scan stitching

source flow/setup.tcl
load_stage 3_grid

# fix the cells that the settings anchor by hand
if {[info exists place_anchors]} {
    source flow/place_anchors.tcl
}

# place once to learn where the flops sit
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location, then settle the new nets. Where the settings ask for it, the
# cells are legalized first and stay there, because global placement leaves some cells inside
# a partition's outline, and chains by those places come out long once legalized.
if {[info exists scan_stitch_legal] && $scan_stitch_legal} {
    detailed_placement
    source flow/scan_stitch.tcl
} else {
    source flow/scan_stitch.tcl
    global_placement -incremental -timing_driven -density $place_density
}

# buffer long chain links at their drivers, where the settings ask for it
if {[info exists scan_hop_limit]} {
    source flow/scan_hops.tcl
}

save_stage 4_global_place
