# Synthesis for equivalence proofs

# Keep every setting as in tools/synth.tcl. A run without --keep must write the flow's netlist
# byte for byte, or its stages no longer fit that netlist.
lassign $argv top out_dir sdc macro_list threads black_boxes
set rtl_files {}
set kept_modules {}
set target rtl_files
foreach word [lrange $argv 6 end] {
    if {$word eq "--keep"} {
        set target kept_modules
    } else {
        lappend $target $word
    }
}
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# standard cells, LVT first
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# memories last, in ns
set channel [open $macro_list r]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set macro_lefs {}
foreach row $rows {
    lassign [split $row "\t"] name lef lib
    read_liberty $lib
    lappend macro_lefs $lef
}

# hardened blocks as MODULE=LIBERTY
set box_modules {}
foreach box $black_boxes {
    lassign [split $box =] module lib
    read_liberty $lib
    lappend box_modules $module
}

# layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# design rules as in the flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the named units with the ports of the text, so that each can be proved alone and
# stand as a black box in the proof of the logic around it.
if {[llength $kept_modules] > 0} {
    set_keep_hierarchy -ports {*}$kept_modules
    puts "equivalence synthesis: kept apart: $kept_modules"
}

foreach module $box_modules {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "equivalence synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
write_netlist $out_dir/$top.v
write_netlist -flat $out_dir/${top}_flat.v
puts "equivalence synthesis: wrote $out_dir/$top.v, ${top}_flat.v and the stages"
