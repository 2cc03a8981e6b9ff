# Two-corner layout session setup

set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
set macro_list $::env(MACRO_LIST)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design.cfg.tcl

# Repair sees the slow and the fast corner together. The views that the top reads come from
# one-corner sessions (flow/setup.tcl), because a timing model written with several corners
# loaded mixes them.
define_corners slow fast
set lib_dir $platform/lib/NLDM
set channel [open $macro_list r]
set macro_rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
foreach {scene corner} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }

    # memories have one typical view, derated in the constraints
    foreach row $macro_rows {
        read_liberty -corner $scene [lindex [split $row "\t"] 2]
    }

    # hardened blocks by their own view of this corner
    if {[info exists block_views]} {
        foreach {block view_dir} $block_views {
            read_liberty -corner $scene $view_dir/${block}_$scene.lib
        }
    }
}

# tool layer: extra options of the tools' own, where the make include names a file
set tool_hooks {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# Return the tool layer's extra options for a command of the flow.
proc tool_options {name} {
    if {[dict exists $::tool_hooks $name]} {
        return [dict get $::tool_hooks $name]
    }
    return {}
}

# Save a stage as a database and a DEF, since only the DEF can be read by other tools.
proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    puts "flow: saved $::out_dir/$name.odb and .def"
}

# Open a stage's database with its constraints and wire values. Behind the tree the
# constraints are read with clock_tree_built set, so that clocks are propagated and port
# budgets count from the registers' mean arrival.
proc load_stage {name} {
    read_db $::out_dir/$name.odb
    puts "flow: loaded $::out_dir/$name.odb"
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts "flow: reading $::sdc_file behind the clock tree"
    }
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::cts_wire_layer
    set_dont_use $::dont_use
}

# Extract the routed wires and hand them to the timer through a SPEF file, which every
# timer reads.
proc extract_stage {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef [file normalize $::out_dir/$name.spef]
    write_spef $spef
    read_spef $spef
}

# Print a stage's worst slacks at both corners.
proc report_stage {label} {
    foreach scene {slow fast} {
        puts [format "flow: %s %s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $label $scene \
            [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
}
