# Buffering and detailed placement

source flow/setup.tcl
load_stage 4_global_place

# buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 5_detail_place
source flow/report_place.tcl
