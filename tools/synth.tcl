# Synthesis script

# take the words that tools.mk passes
lassign $argv top out_dir sdc macro_list threads black_boxes
set rtl_files [lrange $argv 6 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# read the slow corner, LVT first so that it sets the units and gives the flops
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# read the memories from the macro list, last because their unit is ns
set channel [open $macro_list r]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set macro_lefs {}
foreach row $rows {
    lassign [split $row "\t"] name lef lib
    read_liberty $lib
    lappend macro_lefs $lef
}

# Read each hardened block's slow timing view, given as MODULE=LIBERTY. The block stays an
# instance, so the netlist holds this level's own cells alone.
set box_modules {}
foreach box $black_boxes {
    lassign [split $box =] module lib
    read_liberty $lib
    lappend box_modules $module
}

# read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# bar cells without a scan twin or with poor pins, and the scan flops until scan insertion
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*}

# keep registers as written, and never store a complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $box_modules {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# keep every clock gate, including those whose enable is tied
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Keep both tie cells of every layout revision bit, the unread one too, so that a metal-only
# change can move the bit.
set revision_ties [get_cells -hierarchical -filter {ref_name =~ TIE*}]
puts "synth: [llength $revision_ties] revision tie cells kept"
set_dont_touch $revision_ties

synthesize
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
