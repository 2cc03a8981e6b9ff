# Layout session setup

set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
set macro_list $::env(MACRO_LIST)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design.cfg.tcl

# Read one corner, the slow one unless FLOW_CORNER names TT or FF, with LVT first as in
# synthesis. A session holds a single corner, because views written with several loaded
# take the slow clock-to-output at every corner.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
if {$corner ni {SS TT FF}} {
    error "setup: unknown corner $corner"
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# memories, only from the macro list
set channel [open $macro_list r]
set macro_rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
foreach row $macro_rows {
    read_liberty [lindex [split $row "\t"] 2]
}

# timing views of the hardened blocks that this level places, at the same corner
set corner_role [dict get {SS slow TT typical FF fast} $corner]
if {[info exists block_views]} {
    foreach {block view_dir} $block_views {
        read_liberty $view_dir/${block}_$corner_role.lib
    }
}

# Save a stage as a database and a DEF, since only the DEF can be read by other tools.
proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    puts "flow: saved $::out_dir/$name.odb and .def"
}

# Open the database of an earlier stage with its constraints and wire values.
proc load_stage {name} {
    read_db $::out_dir/$name.odb
    puts "flow: loaded $::out_dir/$name.odb"
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}
