# Global placement and scan stitching

source flow/setup.tcl
load_stage 3_grid

# place once to learn where the flops sit
global_placement -timing_driven -routability_driven -density $place_density

# stitch the chains by location, then settle the new nets
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

save_stage 4_global_place
