# Layout picture

set def_file $::env(PICTURE_DEF)
set image_file [file normalize $::env(PICTURE_FILE)]
set platform $::env(FLOW_HOME)/platforms/asap7

# read the kit, the memories from the macro list, and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set channel [open build/macros/macros.tsv r]
foreach row [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    read_lef [lindex [split $row "\t"] 1]
}
close $channel

# abstracts of the hardened blocks that the layout places
if {[info exists ::env(PICTURE_LEF)]} {
    foreach lef $::env(PICTURE_LEF) {
        read_lef $lef
    }
}
read_def $def_file

# draw cells and macros without the supply straps
file delete $image_file
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
if {![file exists $image_file]} {
    error "picture: no image written"
}
puts "picture: wrote $image_file"
