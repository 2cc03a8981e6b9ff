# Abstract and timing views of a routed block

source flow/setup.tcl
set stage $::env(VIEW_STAGE)
set view_dir $out_dir/views
file mkdir $view_dir
read_db $out_dir/$stage.odb
puts "views: loaded $out_dir/$stage.odb at corner $corner"

# Read the constraints without set_driving_cell, because a model written with a driving cell
# counts that cell into every arc and hides hold at the next level.
set channel [open $sdc_file r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "views: $sdc_file has no set_driving_cell line to drop"
}
set view_sdc $view_dir/${design}_$corner_role.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/block_views.tcl from $sdc_file, without set_driving_cell"
puts $channel [join $kept "\n"]
close $channel

# Behind the tree the constraints propagate the clock, and port budgets count from the
# registers' mean arrival at this corner.
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
puts "views: $dropped set_driving_cell lines left out of $view_sdc"

# Extract the routed wires and hand them to the timer through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file normalize $view_dir/${design}_$corner_role.spef]
write_spef $spef
read_spef $spef

# Write a file with a title line in front that names its source.
proc write_with_title {path title} {
    set channel [open $path r]
    set body [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel $title
    puts -nonewline $channel $body
    close $channel
}
set estimate "from $stage by flow/block_views.tcl, with its clock tree and extracted wires"

# timing model of this corner
set lib_file $view_dir/${design}_$corner_role.lib
write_timing_model -library_name ${design}_$corner_role -cell_name $design $lib_file
write_with_title $lib_file "/* Generated $estimate, corner $corner */"
puts "views: wrote $lib_file"

# Write the abstract once, from the slow session. Every layer that the block uses is blocked
# over its whole area, so the next level reaches it only through its pins.
if {$corner eq "SS"} {
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    write_with_title $lef_file "# Generated $estimate"
    puts "views: wrote $lef_file"
}
